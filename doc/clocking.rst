Clocks, resets and test
=======================

The block has two clocks, the core clock and the ring clock, and they are
asynchronous to each other. Everything but the configuration ring runs on the
core clock, and the banks see no other. Every crossing between the two stays
inside ``top_ring``.

Clocks
------

==============  ==============  ====================  ===========  ==============
Clock           Port            Functional period     Shift        Enters at
==============  ==============  ====================  ===========  ==============
``clk``         ``clk``         833.3 ps (1.20 GHz),  10 ns        middle of the
                                800 ps (1.25 GHz) in  (100 MHz)    north edge
                                the ECO revision
``ring_clk``    ``ring_clk``    10 ns (100 MHz)       10 ns        west edge
==============  ==============  ====================  ===========  ==============

Both levels are timed with 25 ps of setup uncertainty and 8 ps of hold
uncertainty on every clock, and with 5% on-chip variation. The SRAM macros
have a typical timing view only, so their arcs carry a further 10% derate
and every figure that rests on them is an estimate.

The top's clock tree starts at the ``clk`` pin and is balanced against the
banks' clock pins, using the insertion delay stated in the bank timing
views. The port budgets of the top are fractions of the period, so they
scale with the ECO clock. They are listed in the Integration notes.

Clock crossings
~~~~~~~~~~~~~~~

Each crossing is a request and acknowledge handshake. The request and the
acknowledge pass through ``rob_sync``, and the data word stays steady from
the request until the acknowledge. The crossings and the asynchronous reset
inputs are constrained with a maximum delay of 0.8 ns instead of a false
path. That keeps the data word's skew to within one core cycle of its
request, which is far less than the two cycles of the synchronizer, and
still holds at 1.25 GHz. Hold is not checked between the two clocks, which
have no phase relation.

Resets
------

Each domain has an active-low asynchronous reset (``rst_n`` for the core,
``ring_rst_n`` for the ring). Each is synchronized in the top by
``rob_reset_sync`` (asynchronous assertion, synchronous release), and each is
also synchronized into the other domain for the crossing logic. Every other
register resets synchronously, because the kit's scan flops have no
asynchronous reset. The top registers the synchronized core reset once
more before the bank's ``rst_n`` pin, and the bank registers it again, like
every bank port, so a bank enters and leaves reset two cycles after the
top's core logic.

While a domain is in reset its ports accept nothing. The table gives what
each reset does on its own and when both are applied.

=======================  ===================================================
Reset                    Effect
=======================  ===================================================
core alone               The window is emptied. The credit count goes to
                         zero, every tag becomes free, and the core loses
                         its configuration. ``disp_ready`` is low,
                         ``free_credit`` and the resolution inputs are
                         ignored, and every core ``_valid`` output is low.
                         STATUS[2] shows the reset. When it ends, the ring
                         sends CONFIG to the core again, and dispatch stays
                         held until that reload has arrived.
ring alone               The ring registers return to their reset values
                         and ring packets are dropped. The core keeps its
                         configuration and keeps running, and ignores the
                         reload that follows, so CONFIG can read
                         differently from what the core uses until the next
                         CONFIG write.
both                     Both of the above. The reload carries the ring's
                         reset value of CONFIG.
=======================  ===================================================

A transfer between the domains that either reset cuts is dropped whole. A
cut by a core reset is reported in XFER[2], and a ring reset clears XFER.
The core half never takes a word that was only partly delivered.

After a reset of either domain, the core half of every crossing stays in
reset until the ring half has confirmed, through ``rob_sync``, that its own
reset has taken effect. The ring half shows this on a level that is low
while it is in reset, and the core half waits to see that level low and
then high again. This matters for a short core reset. A core reset of 4 ns
can fall between two ring clock edges, and without the confirmation the core
half could restart while the ring half still holds an old request, and take
it for a new one. The ring half's copy of the core reset is asserted
asynchronously and released two ring clock edges after the pulse ends, so
even a short pulse resets the ring half at a ring clock edge, and the core
half cannot mistake a level left high from before the reset for the
confirmation.

The first access after any reset is a group accepted in the first cycle in
which ``disp_ready`` is high. After a core reset that is a few ring cycles
after the reset ends, once the reload has arrived.

Modes
-----

The block has two modes, ``func`` and ``shift``. In ``func`` both clocks run
at their functional periods and ``scan_en`` is low. In ``shift`` both clocks
run at 10 ns, ``scan_en`` is high, and every port other than the ring's is
timed with half the period outside. The ring ports keep 4 ns outside in both
modes. Capture is timed in ``func``.

Scan
----

Scan is mux-D on every register except the stages of the synchronizers
(``rob_sync`` and ``rob_reset_sync``). Each chain holds registers of one
clock domain only and at most 1,500 flops, so no lockup latches are needed.
A bank has ``BANK_CHAINS`` chains, the number of its flops divided by 1,500
and rounded up. At 48 entries a bank has 4,144 flops, which gives three
chains, where the plan expected five. The top has ``TOP_CHAINS`` chains of
its own, seven at present: six on ``clk`` for its about 7,500 flops and one
on ``ring_clk``.

``rob_top`` brings every chain out on ``scan_in`` and ``scan_out``, the
bank chains first (bank 0 lowest) and then the top's, with the ring's chain
last. At 48 entries that is 31 chains. The chains are stitched by location
after the first placement, so ``scan_out`` is driven low in the RTL. A
bank chain of about 1,380 flops shifts in 13.8 us at 100 MHz.

Clock gating
------------

Clock gates are written into the RTL through ``rob_clock_gate``, which
instantiates the kit's integrated clock-gating cell (``ICGx1_ASAP7_75t_R``).
The kit cell is used instead of a latch and a gate, so that synthesis and the
clock tree see a real gating cell with its checks. Its test enable is tied
to ``scan_en``, so every gated register shifts in ``shift`` mode. Gates
open only when their registers load. In the bank they cover:

* the masks and killed bit of each entry, opened by a write to the entry or
  a broadcast while it is valid
* each parity's age matrix, opened by a write of that parity
* the write registers, opened by ``wr_valid``
* each parity's candidate registers, opened by a valid select

At the top they cover the dispatch input registers (opened on acceptance),
each bank's write registers, the dispatch and report stages, the per-tag
masks, and the merge's arrival, compare, held, free and load-store
registers, each opened while it holds a valid entry.

Register-file port clocks (release 1.2)
---------------------------------------

This section is the plan of release 1.2's one change, a functional ECO.
The late change of the 1.25 GHz revision froze the function, floorplan,
pins, macros and clock tree, and release 1.1's two revisions stay as they
are. Release 1.2 is the next stepping of both bins and departs from that
freeze in one place only: four clock gates in each bank, on the macros'
clock pins, and the nets that they change. The RTL change is the wrapper
below, the tops are not touched, and every other figure stays as released.

Up to release 1.1 each bank's two register files take the core clock
directly on ``rclk`` and ``wclk``. Each macro has one clock buffer of its
own (``BUFx12f_ASAP7_75t_L``, a copy of the nearest leaf buffer of the
register tree), placed beside its clock pins and driving both. The macro's
Liberty view charges internal power on every clock edge, whatever
``ren_in`` and ``wen_in`` say, so the two macros of a bank draw 6.6 mW each
at the workload, about half of it on cycles with no access. In release 1.2
each port's clock runs only on cycles with an access.

Each port gets its own ``rob_clock_gate`` in ``rob_sram_64x64``:
``u_read_gate`` is enabled by ``ren`` and drives ``rclk`` (net
``read_clk``), ``u_write_gate`` is enabled by ``wen`` and drives ``wclk``
(net ``write_clk``). The test enable of both is ``scan_en``, so in
``shift`` both ports are clocked on every cycle, as in release 1.1. The
macro samples ``ren_in`` and ``wen_in`` at the rising edge and does nothing
with either low (the read word is held), so a stopped edge changes nothing
that the ports or registers show. That is the only change to the RTL, and
it is made as a patch on release 1.1's RTL (see the Integration notes for
what a user of the block sees).

Clock structure
~~~~~~~~~~~~~~~

The macro's own clock buffer stays where it is, on the same tree net, and
drives the two gates' clock inputs in place of the two macro pins. Each
gate drives one 25 fF macro pin. The wrapper's ``ICGx1`` slews past the
library's limit into that load at SS, so the layout uses ``ICGx8DC`` in
LVT, the tree's threshold, whose clock-to-output delay into that load is
18 ps at FF against 30 ps for ``ICGx4``. Nothing on the register tree
changes: the tree net keeps its loads, and the registers' clock arrivals
and the bank's port timing stay as released.

The gates add their delay behind the buffer, and the buffer gets faster
with its lighter load. In release 1.1 the macros' clock pins arrive at
123 to 127 ps at FF and 211 to 214 ps at SS, 36 ps after the earliest
register at FF. The gated arrival must stay within 15 ps of that at FF,
because the macros' write port has the least hold in the bank: +27.4 ps at
FF in sign-off (``wdata_in[30]`` from ``wr_record_q[30]``, through hold
buffers). A later macro clock costs hold there one for one, and gives the
read data that much less setup to the candidate registers, which have over
400 ps at SS.

The enables reach the gates as they reach the macro pins today. ``ren`` is
the select's valid, from the eligible registers through the selection
(+187 ps of setup at the macro pin at SS at 833.3 ps), and ``wen`` comes
from the write registers through hold buffers. A gate samples its enable
against its own clock pin, which is one gate delay earlier than the macro
pin, so the enable setup must be met at SS at 800 ps with that included.

The change as an ECO
~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed bank stays as it is, and a scripted stage adds the
four gates to a copy of its routed database. It finds the macros by their
master, their clock pins as the macro pins on clock nets, the enable nets
on the paired ``ren_in`` and ``wen_in`` pins, and the scan enable as the
net below the ``scan_en`` port, through its buffer tree, whose driver is
nearest to the pin. Each gate is named as synthesis names it in the patched
RTL. The gates are placed in free sites next to the clock pins, with every
other cell locked, and only the nets whose pins changed are routed again,
before fill goes back in. One gated bank serves both clocks, and is
judged at 833.3 ps and at 800 ps. The tops keep their released layouts,
the frozen top at 1.20 GHz and ECO round 3 at 1.25 GHz, and place the gated
bank's abstract, timing views and GDS. The top takes no ECO round of its
own, so flat timing across both levels is run at both clocks to show that
no top path depends on what moved.

Power
~~~~~

Each bank's power is judged by the bank's own sign-off runs at each clock.
The gated tops take each bank instance's power from the gated bank's run at
that clock, through the run's report, and not from a figure typed into the
configuration as release 1.1's top did (24.6 mW a bank).

With ``ren_in`` high on about 50% of the workload's cycles and ``wen_in``
on about 48%, about half of each macro's 6.6 mW should go. The estimate
for the 1.20 GHz bank is about 18 mW against 24.6 mW, and at the top eight
times that saving. The macro model is abstract: its Liberty charges every
clock edge in full, while a compiled SRAM gates much of its own clocking
with its enables, so the saving on real memories would be smaller. Every
figure of this saving is an estimate on that model.
