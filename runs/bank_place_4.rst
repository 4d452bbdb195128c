.. --------------------------------------------------------------
.. bank_place_4.rst   Bank placement on the filter depth of 16
.. --------------------------------------------------------------

=====================================
Run bank-place-6: current placement
=====================================

The bank RTL of commit 58d2da8 (``FILTER_DEPTH`` 16) was taken through the
flow of commit b22db50 (``make crag_bank-check check-floorplan
crag_bank-congestion``), on four threads, in about 8 minutes to the placed
database. It is the placement shown in ``crag_bank_placed.png``.

1. Size and outline
===================

The table gives the cell counts. Buffers are BUF and HB cells; taps and
end caps are not counted.

==========================  ==============  ==============
Count                       synthesis       placed
==========================  ==============  ==============
Cells                       29,009          26,985
Cells without buffers       25,213          25,001
Flops                       3,435           3,435 (scan)
Clock gates                 7               7
SLVT share                  35.5%           28.3%
Cell area                   3,699.5 um2     3,699.5 um2
==========================  ==============  ==============

With the scan flops counted at their own size, cells and macros take
9,458 um2, so at 53% the core is 112.104 x 159.300 um and the die
114.264 x 161.460 um. The placed utilization is 52.7% (cells, taps and
macros over the core).

2. Timing at SS
===============

The placed bank was timed with ideal clocks and placement parasitics.

=============================  ==========  ==========  ==========
Figure                         flow SDC    func        shift
=============================  ==========  ==========  ==========
WNS                            -1.7 ps     -1.7 ps     0.0 ps
TNS                            -8.3 ps     -8.25 ps    0.0 ps
Worst hold (ideal clock)       +3.2 ps     +35.4 ps    +35.4 ps
=============================  ==========  ==========  ==========

The worst endpoints in functional mode:

::

    cand_addr[35] (output)                120.00  121.70   -1.70 (VIOLATED)
    cand_addr[30] (output)                120.00  121.41   -1.41 (VIOLATED)
    u_match/match_way_evict_tenant[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  941.37  942.52   -1.15 (VIOLATED)

The output paths are a scan flop's clock to QN (about 71 ps for SDFHx1),
the inverter that SDFH's inverted output needs and the port buffer,
against 120 ps. The register path runs from the quota register through
the over-quota compare (a MAJ chain in ``u_counters``) into the way
allocation in ``u_match/u_alloc``, about 27 gates in one cycle.

3. Routing estimate
===================

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1437502        422401           29.38%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 296485 um

4. Not run
==========

No clock tree, detailed route or hold repair was run. Hold figures are
with ideal clocks. ``check_power_grid`` reports the grid's M4 landings as
unconnected (PSM-0069), although the via stacks are drawn; that result is
printed by the flow's check and does not stop it.
