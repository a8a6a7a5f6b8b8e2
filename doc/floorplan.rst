Floorplan
=========

The floorplan follows the data flow. Rename's two ports and the merge are on
the north edge, the resolutions enter on the east, the broadcast runs west
along the north band and down the channels to the banks, and the candidates
run back north. The outline is fixed at RTL freeze, and the 1.25 GHz
revision keeps it, with its pins, macros and clock tree.

The sizes below come from the trial netlists at 48 entries (16,910 cells in
a bank, 56,148 at the top, both synthesized at the slow corner for an 800 ps
clock) and from the first floorplan and placement runs of both levels. The
figures measured since, on the routed levels, are in runs/, and the
README's targets table names the run behind each.

Grids
-----

Every size snaps to one of the kit's grids.

==============  ========================  ====================================
Grid            Pitch                     Used for
==============  ========================  ====================================
site            0.054 um                  core widths
row             0.270 um                  core heights
M4 track        0.048 um, offset 0.012    SRAM pins, top pins east and west
M5 track        0.048 um, offset 0.012    bank pins, top pins north and
                                          south, bank origins in x
M6 track        0.064 um, offset 0.016    bank supply pins, bank origins in y
M7 track        0.064 um, offset 0.016    top supply straps
==============  ========================  ====================================

Bank
----

Outline
~~~~~~~

Utilization counts the standard cells, the taps and the SRAMs over the core,
with the flops already swapped for scan flops.

==================================  ==========  ==============================
Item                                Area (um2)  Basis
==================================  ==========  ==============================
standard cells of the netlist       2,395.2     2,853.9 from synthesis less
                                                the SRAMs' 458.6 in Liberty
scan swap of 4,144 flops            302.1       0.2916 to 0.3645 um2 a flop
two SRAMs, 8.36 x 28.0 um           468.2       their LEF size
taps and end caps                   28.4        975 cells of 0.108 x 0.27 um
total                               3,193.9
==================================  ==========  ==============================

At 56% the core must hold 3,193.9 / 0.56 = 5,703 um2. Upright at 1.5 to 1
that is 61.66 um wide and 92.49 um tall, which snaps to 1,142 sites by 342
rows.

==================  ======================================
Figure              Value
==================  ======================================
core                61.668 x 92.340 um, 5,694.4 um2
utilization         56.1% (3,193.9 / 5,694.4)
aspect ratio        1.497
die                 62.100 x 92.880 um
==================  ======================================

The die adds 4 sites and one row on every side, so that the cell rails stay
off the die edge and the M6 straps are the bank's only supply pins. The plan
had estimated 31,000 cells and a core of 72.6 x 108.8 um. The trial netlist
has 16,910 cells, and the outline shrank with it. After placement, with the
repair buffers in, the first bank placement reads 58.5% (3,331 um2 of
instances on the same core).

SRAMs
~~~~~

The two SRAMs sit in the north corners, flush with the core's sides, with
their pins facing the middle. The macro's pins are on its west edge, so the
north-west macro (``u_record.u_sram_even``) is mirrored about its vertical
axis and the north-east one (``u_record.u_sram_odd``) is placed as drawn.
Each is placed as high as it goes with every pin on an M4 track, which puts
its origin at y = 64.608 um, 0.002 um below the core top.

Rows stop 2.16 um (40 sites) from both sides of each macro and 1.08 um (4
rows) below it. On the pin face that leaves about 60 M3 tracks for the 208
pins of each macro to escape, and room for the hold buffers on its inputs.

The select logic (the age matrices, the grants and the candidate registers)
is placed in the middle below the SRAMs, between their pin faces, and the
entry array fills the rest. That keeps the column clear lines and the
candidate paths short.

Pins
~~~~

All 258 signal pins are on the north edge on M5, the vertical layer, between
the two SRAM keep-outs (x = 10.736 to 51.364 um, 846 tracks, about 3.3 a
pin). From west to east they are the even candidate and its takes, the
entry write and ``rst_n``, then ``clk`` at the middle of the edge
(x = 31.05 um), then the scan ports, the broadcast, the odd takes and the
odd candidate. Each parity's group sits toward its own SRAM.

Power grid
~~~~~~~~~~

=======  ==================  =======  ========  ==============================
Layer    Use                 Width    Pitch     Note
=======  ==================  =======  ========  ==============================
M1, M2   cell rails          0.018    a row     follow the rows
M5       straps              0.12     3.456     at least two pairs cross each
                                                SRAM and join its M4 rails
M6       straps and supply   0.288    4.32      19 VDD and 19 VSS, where the
         pins                                   top's M7 lands
=======  ==================  =======  ========  ==============================

Widths and pitches are in um. No power shape is above M6, and the bank
routes M2 to M6. Taps stand 25 um apart, staggered between rows, within the
kit's 30 um.

Scan
~~~~

The 4,144 flops are cut into three vertical strips of 1,381 or 1,382, one a
chain. Each chain runs down the west half of its strip and up the east half,
so it starts and ends near the north edge, with about 2,000 um of scan wire.
The last flop of a chain is chosen next to the ``scan_out`` pin, because the
scan output has little time left (see Margins). ``scan_en`` drives 4,144 scan
flops and 53 clock gates through a tree of 184 buffers of at most 24 loads
each.

Top
---

Outline
~~~~~~~

The top places the eight banks in two rows of four, all unmirrored with
their pins facing north. Channels between banks are at most 12 um wide, as
the specification's targets require, and hold repeaters only. A strip on the
west holds the ring, a strip on the east the resolution input and its
validation, a band on the south the load-store output registers, and a band
on the north dispatch, tags and the merge.

==============================  ==========  =================================
Item                            Size (um)   Basis
==============================  ==========  =================================
bank die                        62.100 x    the bank outline
                                92.880
west strip (ring)               8.016       8 um, rounded up to the M5 track
column pitch                    74.064      62.100 + 12, rounded down to the
                                            M5 track, so 11.964 channels
south band (load-store)         10.048      10 um, rounded up to the M6
                                            track
row pitch                       104.832     92.880 + 12, rounded down to the
                                            M6 track, so an 11.952 channel
east strip (resolution)         20.028      what is left of 20 um once the
                                            core is whole sites
north band                      60.080      from global-route congestion
==============================  ==========  =================================

The die is therefore 312.336 um wide (8.016 + 3 x 74.064 + 62.100 + 20.028)
and 267.840 um tall (10.048 + 104.832 + 92.880 + 60.080), with a core of
5,776 sites by 990 rows and the same margins to the die edge as the bank.
Bank ``k`` of the north row (``u_bank_0`` to ``u_bank_3``) has its origin at
x = 8.016 + 74.064 k and y = 114.880, and bank ``k`` + 4 at the same x and
y = 10.048. Each origin is on the M5 grid in x and the M6 grid in y, so the
bank pins and supply straps land on the top's tracks.

Rows stop 8 sites and one row short of each bank, which leaves rows of about
11 um in the channels for repeaters.

North band height
~~~~~~~~~~~~~~~~~

The plan left the north band's height to global-route congestion at the
first placement, because east-west traffic has only M2, M4 and M6 there. The
placed top was globally routed on M2 to M7 with the same netlist and
settings, changing only the band and the span of the resolution pins.

===  ===========  ===================  =========  ==========  ==========  =========
Run  North band   Resolution pins      Overflow   Band,       East        Die over
                                       (total)    horizontal  strip,      100%
                                                              vertical
===  ===========  ===================  =========  ==========  ==========  =========
1    30.1 um      whole east edge      101,687    35,613      50,294      14.6%
2    45.0 um      north half of the    77,185     10,355      59,344      11.6%
                  east edge
3    60.1 um      north half of the    225        222         3           0.1%
                  east edge                       (whole      (whole
                                                  die)        die)
===  ===========  ===================  =========  ==========  ==========  =========

Overflow is in tracks summed over gcell edges. Run 1 shows the band short of
horizontal tracks, as the plan review expected. The rest is vertical, in the
east strip. With the band full, the placer spreads the tag state (953 of the
2,385 flops of ``u_tags``) and about 14,000 other cells down the east strip,
where only M3, M5 and M7 run north and south. Note that the top's netlist
grew from 56,148 cells to 94,556 during placement, with about 35,000 repair
buffers on paths that miss by up to 1.3 ns, against the plan's 30,000 cells.
The band height therefore holds for this netlist only, and is to be set
again when the top's netlist changes.

Run 3 is the global route of the netlist-freeze placement, which ``make
place-top`` runs after placement (the router's congestion log in
``build/rob_top/flow/logs``). It ended with 225 tracks over on 219 gcell
edges, each of which still has free tracks, and the router reads it by
direction over the whole die: 222 horizontal (M2 48, M4 141, M6 33) and 3
vertical. The band height was first chosen on an earlier netlist of 61,745
cells, where a 60.08 um band left 209 tracks (runs/north-band.rst). The
routed top has no router violation.

Pins
~~~~

=======  =====  ===============================================  ========
Edge     Layer  Ports                                            Count
=======  =====  ===============================================  ========
north    M5     ``free_*`` west of the middle, ``clk`` at the    479
                middle (x = 156.168 um) with ``rst_n`` beside
                it, ``disp_*`` east; in each group the
                control bits nearest the middle
east     M4     ``res_alloc_*``, ``res_kill_*``, ``res_br_*``,   215
                ``res_ld_*``, on the north half of the edge
south    M5     ``lsu_*``                                        120
west     M4     ``ring_*``, ``ring_clk`` and ``ring_rst_n`` on   68 and
                the north half, ``scan_*`` on the south half     the scan
                                                                 ports
=======  =====  ===============================================  ========

The north and south pins keep 5 um from each corner. The merge is placed
west of the middle and the tag state east of it, so the free return's pins
are on the west half and dispatch's on the east. The group's
``disp_valid``, ``disp_branch`` and ``disp_load`` bits are counted at the
port and registered with the group, and ``disp_valid[0]`` reaches the ready
register in the same cycle, so these pins, ``disp_ready`` and the free
return's ``free_credit`` and ``free_valid`` stand next to the clock pin,
with the record fields further out. With the control bits at the west end
of the edge instead, the ready path spent 93 ps in wire buffers
(runs/closure.rst).

Power grid
~~~~~~~~~~

The top has the same M1 and M2 rails and M5 and M6 straps as the bank,
stopping at the banks, whose abstracts block M1 to M6. Over the whole die it
adds M7 straps, 0.544 um wide with VDD and VSS 1.6 um apart and a pair every
8.64 um, which are the top's supply pins. Each bank's grid joins the M7
straps at its M6 pins. Every M6 to M7 via array uses a cut pitch of 0.08 um,
because the default cuts stand 34 nm apart where the kit's rule asks for
45 nm.

The specification allows 3% of static IR drop on each rail, assuming 2 mW
for each SRAM. The drops of the two levels add, so each level is held to
1.5%, which is 9.5 mV of the 0.63 V supply at the slow corner.

Both levels load the SRAMs more heavily than the specification assumes, as
a margin. The bank's own analysis runs from its M6 pins and takes each
SRAM's power from its Liberty view at the bench's workload activity, which
gave 8.6 mW a macro (17.2 mW for the two) in the bank's whole run, about
four times the 2 mW assumed. In the top's analysis each bank instance draws
the total power of that run, 24.6 mW with the SRAMs' 17.2 mW, stated as
``macro_mw.rob_bank`` in the top's sign-off configuration, so the top's
straps carry the current of all eight banks as well as the top's own cells.
The SRAMs inside the banks are not instances of the top, so each bank's
current is counted once. On the specification's basis a bank would draw
11.4 mW (24.6 - 17.2 + 4). The figures of both levels are in the README's
targets table.

Clock
-----

``clk`` enters at the middle of the north edge. The top's tree drives the
north band, the south band, the east strip and the eight bank clock pins,
balanced against the insertion delay in the bank timing views.
``ring_clk`` enters on the west edge and stays in the west strip.

Wires and bank port budgets
---------------------------

A bank has no pins on the die, so its port budgets come from the floorplan
and not from the specification's targets. Every path between the top and a
bank is a top register, a repeated top wire and a bank register, in either
direction. A bank input's delay is what the top spends before the pin, and
an output's is what the top still needs after it.

The budgets were set from the plan's floor, whose longest top route (east
strip to ``u_bank_4``) was about 470 um, and whose longest route from the
north band to a bank pin was about 300 um (130 um across the band, 120 um
down over the north banks on M7, and 50 um for detours through the
channels). The plan's 290 ps for the 470 um route gives about 0.62 ps/um for
a repeated wire at the slow corner, so 185 ps for the band route. The top
as laid out is about 40 um narrower than the plan's, so these wire figures
are taken as upper bounds until routed timing shows the real ones. The terms are cell and wire delays,
so the budgets are the same at 1.20 and 1.25 GHz.

=======================================  ======  =============================
Term                                     ps      Basis
=======================================  ======  =============================
top register, clock to output            55      a fast flop into a light load
first repeater                           40      a strong buffer onto the wire
wire, north band to the farthest bank    185     about 300 um
wire, east strip to ``u_bank_4``         290     about 470 um
broadcast validation                     150     an and-or of the one-hot tag
                                                 with registered tag vectors,
                                                 and the priority of the kill
top register setup after a wire          25      a slow input edge
skew between top and bank registers      30      the tree is balanced to the
                                                 bank clock pins
=======================================  ======  =============================

=============================  =====  ======================  ===============
Bank ports                     Dir    Budget outside          Sum
=============================  =====  ======================  ===============
``wr_*``, ``take_*``,          in     310 ps                  55 + 40 + 185
``rst_n``                                                     + 30
``bc_*``                       in     525 ps                  55 + 150 + 290
                                                              + 30
``cand_*``                     out    240 ps                  185 + 25 + 30
``scan_*`` in ``func``         both   half the period         the top's 50%
                                      + 70 ps                 and its longest
                                                              scan wire
``scan_*`` in ``shift``        both   5,070 ps                5,000 + 70
=============================  =====  ======================  ===============

Minimum delays are zero on every bank port, so hold is checked as if the top
added no delay. The broadcast is the only path with logic ahead of its wire.
At 800 ps a ``bc_*`` input leaves 800 - 525 - 25 = 250 ps inside the bank,
where each port goes straight to a register. Seen from the top, the
broadcast takes 495 ps from its register to the bank pin and about 50 ps
more inside the bank, which leaves about 200 ps after uncertainty.

Margins
-------

==================================  =============  ====================  ==================
Figure                              Target         Value                 Margin
==================================  =============  ====================  ==================
bank utilization at floorplan       56%            56.2%                 on target
bank utilization after placement    56%            58.6% (60.8% routed)  2.6 points over,
                                                                         from repair
bank aspect ratio                   1.5 : 1        1.497 : 1             on target
channel width                       12 um at most  11.964 and 11.952 um  0.036 um
static IR drop, bank                1.5%           1.25% (1.20 GHz),     0.21 points
                                                   1.29% (1.25 GHz)
static IR drop, top                 1.5%           0.88% (1.20 GHz),     0.59 points
                                                   0.91% (1.25 GHz)
resolution-to-free latency          9 cycles       8 (workload), 9 (an   none in the worst
                                                   operation accepted    case
                                                   with its resolution)
broadcast cycle at 800 ps           800 ps         about 545 ps and      about 200 ps
                                                   25 ps uncertainty     (planned)
bank ``scan_out`` in ``func``,      800 ps         470 ps outside and    136.9 ps of slack
at 800 ps                                          25 ps uncertainty     at SS
==================================  =============  ====================  ==================

The utilization figures are those of ``make check-targets`` on the
netlist-freeze layouts (``CHECK_STAGE=placed`` and ``final``). The IR drops
and the ``scan_out`` slack are from the release 1.1 sign-off runs
(doc/release-1.1.rst), the bank's at 1.20 GHz from ``rob_bank`` and at
1.25 GHz from ``rob_bank_1250``; the top's figure is its VDD net, with each
bank drawing its own run's power. The latencies are the top bench's
``workload`` and ``latency`` runs. The broadcast row is the plan's estimate
from the wire budgets above, and no run has measured it apart.

In ``func`` the bank's last scan flop must reach its ``scan_out`` pin
within 800 - 470 - 25 = 305 ps at 1.25 GHz, which is why the chain
stitching places it next to the pin; the routed bank has 136.9 ps of that
left at SS.
