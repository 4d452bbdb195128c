.. --------------------------------------------------------------
.. bank_place_1.rst   First bank placement, scan enable over-budgeted
.. --------------------------------------------------------------

==================================
Run bank-place-1: first placement
==================================

The first pass of the bank through synthesis, floorplan and placement with
timing repair ran on the bank RTL of commit aabe26f and the flow as it stood
just before commit 8902f6c. Synthesis gave 33,100 cells and an outline of
119.1 x 167.4 um.

1. What was seen
================

Placement finished. The repair after detailed placement stopped short of
zero, and every one of the worst endpoints was a scan enable pin.

::

    [INFO RSZ-0094] Found 5467 endpoints with setup violations.
        Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
           0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -202.355 | ...
        final  |       1 |     491 |       14 |      4 |     7 |    +0.1% |  -35.920 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.

The placed-design checks then failed on the supplies:

::

    CHECK supply_pins              FAIL  7982 unconnected u_filter/place8983/VDD ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

In functional mode (scan_en held low) the worst paths were bank outputs:
``cand_addr[25]`` missed by 30.5 ps through an SDFHx1 (70.7 ps clock to QN),
an inverter and a BUFx2 driving the 10 fF port load.

2. Cause and fix
================

The flow leaves ``scan_en`` free and gave it the 700 ps input budget of the
functional inputs, so its 4,161 loads had 270 ps at 1 GHz. The enable changes
only between modes, which hold it by case analysis, so it is now timed from
the clock edge in every SDC. Each scan output now leaves through an AND with
the scan enable, so it is low in functional mode as in the RTL.

Scan flops could not be resized, because the platform's list of cells not
to use holds ``SDF*``. That list now applies to synthesis alone, and the
later stages bar only ``SDFL*``.

Buffers added by repair had no supply connection. The placement stage now
ends with ``global_connect``.

The output load was lowered from 10 to 4 fF, since the top can place the
first repeater in the band above the bank row.

3. Figures
==========

The table gives the placed bank before the fixes.

====================================  ==============
Figure                                bank-place-1
====================================  ==============
WNS, flow SDC                         -37.9 ps
WNS, func mode                        -32.9 ps
TNS, func mode                        -1,718.9 ps
Worst hold (ideal clock)              +27.8 ps
Cells, placed                         34,535
SLVT share, placed                    31.0%
Global placement                      routability target not reached
====================================  ==============

Hold is read with ideal clocks and means little before the tree. Routing
was not run.
