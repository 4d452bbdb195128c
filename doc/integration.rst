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
depth of 16 (run bank-place-6 and top-floorplan-1 of the run table), with
the bank core at 53% utilization. They are not yet frozen.

==========================  ==========================
Item                        Size
==========================  ==========================
Bank core                   112.104 x 159.300 um
Bank die                    114.264 x 161.460 um
Top die                     1,016.820 x 169.460 um
Top die aspect              6.00 : 1
Channels between banks      10 um
Margin above and below row  4 um
Top's own region, west end  31.6 um wide
==========================  ==========================

2. Clock and reset
==================

``clk`` is the slice's core clock at 1.0 GHz, ratio-locked to the memory
controller's DDR5-8000 command clock divided by four. It enters at the
middle of the west edge and must be driven there by the slice's clock
tree. The block's own insertion delay from the ``clk`` pin is at most
595 ps, and the slice tree is balanced against the figure given in the
hand-off table of the README.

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
