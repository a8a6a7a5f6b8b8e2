Height of the top's north band
==============================

The plan sets the north band's height from global-route congestion at the
first placement (review finding m5). At 38 um the band overflowed by 48,000
to 72,000 tracks, almost all horizontal, and a 45 um band looked worse
(108,795). All runs below place the same top netlist (61,745 cells) with the
bank's placed views and are judged at global route, with no detailed
routing.

The cause was the platform's default macro halo. It turns into a 10 um soft
blockage round every bank, which closes the channels as intended, but also
the band's lowest 10 um, the west strip, the south band and half the east
strip. The placer then packed a nominal 38 um band, really 28 um, to about
100% density. The 45 um run had the same halo and, in addition, a different
arrangement of the units: the merge was split into two clusters at opposite
ends of the band, and the nets crossing the band rose from 1,700 to 2,220.

The band also holds too much logic for 38 um. About 10,000 um2 of top cells
sit in it after repair, and 1,500 to 2,000 nets cross each vertical cut. M2,
M4 and M6 give about 43 horizontal tracks a micron.

=========  ========  ==========================================  ========  =======
Run        Band um   Settings                                    Overflow  WNS ps
=========  ========  ==========================================  ========  =======
base       37.94     committed (halo 10 um)                      55,253    0
r1         37.94     halo 0, channels blocked only               229,977   -192
r2         37.94     halo 0, channels and strips blocked         76,369    0
r3         50.09     as r2                                       5,404     0
r4         60.08     as r2                                       209       0
r5         60.08     as r4, from the committed diff              209       0
=========  ========  ==========================================  ========  =======

Removing the halo alone opened the strips and the south band, and the merge
sank into the south-east corner. The strips must stay closed to general
placement, so the flow now sets the halo to zero and places explicit soft
blockages over the channels, the south band, the west strip and the east
strip except its 40 um next to the band. The band is 60.08 um and the die
312.336 x 267.840 um. Repair may still buffer in the blocked areas, and the
channels stay 11.964 um and 11.952 um wide.

Not tried: a 55 um band, and placing the units in regions of the band (the
merge at the middle where the candidate buses meet). Each setting ran once;
identical inputs were seen to repeat exactly, but a change of 0.3 um2 of cell
area moved the overflow by a factor of 1.3, so smaller differences decide
nothing.
