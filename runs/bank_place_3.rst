.. --------------------------------------------------------------
.. bank_place_3.rst   History rows routed across the SRAMs
.. --------------------------------------------------------------

=========================================
Run bank-place-3: congestion over SRAMs
=========================================

The bank of run bank-place-2, with the scan enable of the output gates
taken from its port, was placed and then routed globally on M2 to M5 to
estimate congestion (``make crag_bank-congestion``). Placement timing was
good (flow SDC WNS -1.7 ps, TNS -4.5 ps), but global routing did not fit:

::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

    violation type: Horizontal congestion
        srcs: net:history_rdata\[108\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (45.0300, 33.6300) - (45.6000, 34.2000) on Layer -

1. Cause
========

The 5,439 congested cells of the report fall almost all on the two history
SRAMs (2,550 and 2,319 horizontal, with capacity 0), and a few hundred on
the 10 um gap between them. History SRAM 0 has its pins on its west edge
and history SRAM 1 on its east edge, and the row select that joins their
read data was placed in the gap between them, the midpoint of its pins.
Over an SRAM M2 and M4 are blocked, so those nets had no horizontal track.

2. Fixes
========

First the middle gap was narrowed to 3 um, less than the two 2 um row
halos, so that it has no rows and takes no cells (run bank-place-4). The
channels grew from 20.0 to 24.7 um. That was not enough: the placer put
the row select in the channels instead, and 4,756 cells stayed congested,
6,380 of their entries on ``history_rdata``.

The first gates behind the history read pins (523 cells) are now fenced
into a strip 15 um high above the two history SRAMs and their channels
(run bank-place-5). Their nets run up the channels on M3 and M5 and meet
above the SRAMs. A fence keeps every other cell out of its area, so a
fence over the whole band failed placement (GPL-0301, utilization
154.8%); the strip is as small as the select needs.

3. Figures
==========

The table compares the three floorplans. Runs 4 and 5 used a later bank
RTL (38,471 cells after synthesis against 34,921).

==============================  ==============  ==============  ==============
Figure                          gap 10 um       gap 3 um        gap 3 um, fence
==============================  ==============  ==============  ==============
WNS, flow SDC                   -1.7 ps         -4.6 ps         -2.2 ps
TNS, flow SDC                   -4.5 ps         -27.1 ps        -5.2 ps
Congested global-route cells    5,439           4,756           none reported
==============================  ==============  ==============  ==============

The global-route estimate is ``make crag_bank-congestion`` (M2 to M5, the
platform's 0.25 adjustment). For run 5 it printed no GRT-0115 warning and
wrote no congestion report. Detailed routing was not run.
