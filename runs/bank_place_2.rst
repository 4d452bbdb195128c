.. --------------------------------------------------------------
.. bank_place_2.rst   Scan chain ends far from the scan pins
.. --------------------------------------------------------------

======================================
Run bank-place-2: scan chain order
======================================

The second and third placements carried the fixes of run bank-place-1 (scan
enable timed from the clock edge, gated scan outputs, resizable scan flops,
supply connection after repair and a 4 fF output load).

1. What was seen
================

In functional mode the placed bank closed to within 2 ps. With the flow's
own SDC, which leaves ``scan_en`` free, eight endpoints stayed short, all of
them scan outputs:

::

    final |       1 |     425 |       26 |     18 |     6 |    +0.1% | -128.149 |     -506.6 |     -908.5 |      8 | scan_out[3]

2. Cause and fix
================

The chains were cut from one snake over the whole core, so a chain could
end anywhere, up to 160 um from the scan pins in the north-east corner.
The chains are now cut by x into two columns each. A chain runs down its
first column and back up the second, so both of its ends lie at the north
edge. The scan outputs are gated by the scan enable, so in the sign-off
modes these paths are either constant (func) or at 10 ns (shift).

3. Figures
==========

The table compares the two chain orders on the same RTL (commit aabe26f).

====================================  ==============  ==============
Figure                                snake order     column pairs
====================================  ==============  ==============
WNS, flow SDC                         -128.1 ps       -39.2 ps
TNS, flow SDC                         -506.6 ps       -151.0 ps
Violating endpoints, flow SDC         8               8
WNS, func mode                        -2.0 ps         not read
TNS, func mode                        -12.6 ps        not read
====================================  ==============  ==============

Both runs took about 12 minutes from RTL to the placed database on four
threads. The remaining flow misses are the eight scan outputs only.
