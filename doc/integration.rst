.. --------------------------------------------------------------
.. integration.rst   Crag-TPF integration notes
.. --------------------------------------------------------------

============================
Crag-TPF integration notes
============================

1. Placement in the slice
=========================

One ``crag_tpf`` instance sits in each of the 32 system-cache slices of the
chip, between the slice's tag pipeline to the north and its data arrays to
the south. The outline is a 6:1 rectangle. Its north edge carries the miss,
prefetch and feedback ports and its west edge the clock, reset, register
and test ports. The south and east edges have no pins, so the data arrays
can abut the south edge. The block routes signals on M1 to M7. M8 and M9
carry only the block's power straps, so the slice may route over the block
on layers above M9 only.

1.1 Outlines
------------

The outlines below were derived from the first synthesis at a filter
depth of 16, with the bank core at 53% utilization, and the top's own
region from the placed top. They are not yet frozen.

==========================  ==========================
Item                        Size
==========================  ==========================
Bank core                   112.428 x 160.110 um
Bank die                    114.588 x 162.270 um
Top die                     1,039.716 x 173.270 um
Top die aspect              6.00 : 1
Channels between banks      9.97 to 10.02 um (on track)
Margin above and below row  5.5 um
Top's own region, west end  51.9 um to u_bank0
==========================  ==========================

The top's region holds every cell of the synthesized netlist and the
buffers that repair and the clock tree add beside them. It was first 31.6
um wide, with a margin of 4 um, which leaves 5,339 um2 of rows. The placed
top needs about 4,700 um2 of cells (scan flops, timing repair, clock tree
and hold buffers included), and at a density of 0.55, which leaves room for
the 219 west and 103 north pins and for the wires that leave the region
for the banks, that is 8,550 um2 of rows. The region was widened by raising
the margin. The die is six times as wide as it is high, so each micrometre
of margin adds 12 um to the region. With the bank fixed, the rows of the
region follow from the margin m (before the die is rounded to the site
grid):

* rows of the region: (12 m - 16.24 um) x (160.11 um + 2 m),
* at m = 5.5 um: 49.76 um x 171.11 um = 8,514 um2.

The channels were kept at 10 um. Narrowing the seven channels to 8 um
would have added only 14 um to the region, and left 6 um of rows in each
channel for the H-tree buffers, the repeaters of the bank wires and the
supply stacks. Letting the top's cells spread into the channels was not
chosen, because the top's registers would then sit far
from the tap of their clock tree, on long branches that do not track the
banks' tree. The bank outline does not change with the margin, because the
bank is sized with the region and the margin together (a region 12 um wider
for each micrometre of margin).

2. Clock and reset
==================

``clk`` is the slice's core clock at 1.0 GHz, ratio-locked to the memory
controller's DDR5-8000 command clock divided by four. It enters at the
middle of the west edge and must be driven there by the slice's clock
tree. The block's own insertion delay from the ``clk`` pin is at most
595 ps, counted with a BUFx2 driving the pin, and the slice tree is
balanced against the figure given in the hand-off table of the README.

``rst_n`` may be asserted at any time without reference to ``clk`` and must
stay low for at least 4 cycles of ``clk``. It is released through the
block's own two-stage synchronizer, so the slice need not synchronize it.
In test mode the synchronizer is bypassed.

3. Timing views
===============

The hand-off Liberty views are written one corner per session from an SDC
without a driving cell on the clock port, because a view written with
several corners loaded takes the slow corner's clock to output at the fast
corner. Port budgets count from the mean clock arrival at the block's port
registers. The budgets that the slice must meet are listed below.

==================  =================  ==================
Group               Input (max)        Output (max)
==================  =================  ==================
miss\_              400 ps             none
pf\_                400 ps             400 ps
fb\_                450 ps             none
reg\_               500 ps             500 ps
==================  =================  ==================

4. Power
========

The supply is taken from the chip's bump sites, assumed to lie on a 120 um
grid for each rail over the block, and reaches the block's M9 straps
there. The static IR-drop budget is 3% of the supply, shared as 2% in the
block's top-level grid and 1% inside each bank. The slice owner must
confirm the bump pitch, because the top-level drop rests on it.

5. Test
=======

The block has 68 scan chains: chains 0 to 3 in the top's own logic and
chains 4 + 8k to 11 + 8k in bank k. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` both high. Clock gates take their test
enable from ``scan_en``.
