Trial synthesis and the bank size
=================================

The bank was synthesized at full size first, at the planned 40 entries, and
then at 48, the top of the accepted range. Synthesis ran at SS for an 800 ps
clock with registers kept one to one with the RTL (``make synth``).

==========  ======  =====  ===========  ===========================
ENTRIES     Cells   Flops  Clock gates  Cell area um2 (+ 459 SRAM)
==========  ======  =====  ===========  ===========================
40          14,367  3,428  45           2,006
48          17,075  4,144  53           2,404
==========  ======  =====  ===========  ===========================

The plan expected 31,000 placed cells a bank, with 5,100 flops. The bank
comes out at about half of that, because the age order is kept within each
parity only (two triangles of 276 bits at 48 entries, not a full matrix) and
the stamps and commit records sit in the SRAMs. Placement adds scan, taps and
repair buffers: the bank placed at 18,631 cells at 48 entries (run ``ci`` of
237caa0). We set ``ENTRIES`` to 48, the value in the accepted range that
comes nearest the planned bank size, which makes a 384-entry window. With it
the whole block placed at about 233,000 cells (8 x 18,631 and 83,900 of the
top's own), against the plan's 280,000. Nothing was added to reach the
estimate.

The top synthesized at 61,745 cells (7,723 flops), twice the plan's 30,000
and close to its ceiling of 60,000 (the size check allows 1.5 times that in
the synthesized netlist). The tag state with its per-tag masks (about 23,000
cells), the merge (about 20,000) and the dispatch stage (about 14,000) account
for most of it.

At 48 entries a bank has 4,144 flops, so it needs three scan chains of at
most 1,500. The top has 7,700 flops on ``clk`` (six chains) and 56 on
``ring_clk`` (one chain), so the top exports 31 chains.
