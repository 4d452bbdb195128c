.. --------------------------------------------------------------
.. bank_route_1.rst   Bank clock tree and global route, first pass
.. --------------------------------------------------------------

==================================================
Runs bank-cts-1 to bank-grt-5: tree and global route
==================================================

The bank of commit 84988da was taken past placement for the first time,
with setup repaired at SS and hold at FF in one session (CORNERS = slow
fast from placement on, hold margin 12 ps) and the SRAM clock pins moved
from the tree builder's macro tree onto the register tree.

1. SRAM clocks on a gated leaf
==============================

The first tree (bank-cts-1) hung each SRAM clock pin on the nearest
register leaf, and one of them landed behind the filter's clock gate:

::

    SRAM clock g_way\[3\].u_index/u_ram/clk on clknet_leaf_82_u_filter\/gated_clk, 5.7 um from its buffer

The leaf search now follows each candidate net back through buffers and
inverters and takes it only if it reaches ``clk`` without a clock gate.
Measured on the tree with placement parasitics at SS (``make
check-latency-bank`` on ``4_cts.odb``), the register clock arrives 140.6 to
200.2 ps after the pin, 176.3 ps on average.

2. Global route on the column floorplan
=======================================

With the stock 25% reserve the incremental route after repair left one
overflowing gcell at the north-east corner of the east history SRAM
(GRT-0232, bank-grt-1). The reserve was set to 20% in the flow's
global-route settings, which first had no effect (bank-grt-2: the
platform applies it at floorplan time) and then routed (bank-grt-3).

Repair at global route then stalled. Setup read -380.8 ps against +0.4 ps
after the tree, and 910 rounds of repair left -364.5 ps:

::

    Startpoint: g_way[2].u_index/u_ram
    Endpoint: g_row[1].u_history/u_ram
     9   60.9   33.6  331.4  647.3 ^ g_way[2].u_index/u_ram/rd_out[3] (fakeram_256x64)
                44.8  325.8  973.1 ^ u_match/_1443_/B (XNOR2x1_ASAP7_75t_SL)
                            -588.7   slack (VIOLATED)

The read data of the east index ways fed compare and allocation logic in
the west channel. Each such net ran around the north end of both history
SRAMs, which block M2 and M4 over their full height: ``index_rdata[131]``
carried 54 fF of wire from (97, 2) to (32, 55) um. Placement estimates
wire by Steiner trees that ignore the macros, so it never saw the detour.

3. Floorplan change
===================

Hanging the history SRAMs from the north edge, facing each other across
a middle channel (bank-grt-4), left the core's north-west and north-east
corners as pockets with one way out. Cells placed there reached the
middle across the SRAMs, and global route overflowed 2,112 times (M2
1,697, M4 390), every one over a history SRAM.

The floorplan that routed (bank-grt-5) stands the four index ways in one
row on the south edge, in two pairs that face each other across a 14 um
pin channel, with read data at their upper end. The two history SRAMs
hang from the north edge above the outer ways, facing inward with their
address and enables at the lower end. The logic fills the middle, and
every SRAM pin faces it. This is the ring of the plan as far as upright
SRAMs allow.

4. Figures
==========

The table gives the flow's own figures at global route (SS setup and FF
hold with global-route parasitics, SRAMs derated as in the flow SDC).

=========================  ==============  ==============  ==============
Figure                     bank-grt-3      bank-grt-4      bank-grt-5
=========================  ==============  ==============  ==============
Floorplan                  columns         north pockets   ring
Overflow                   0               2,112           0
Routing usage              29.5%           25.8%           22.7%
Setup WNS after repair     -364.5 ps       not reached     +0.2 ps
Hold WNS after repair      not reached     not reached     +5.4 ps
Hold buffers (tree, GRT)   1,410           1,928           1,928 and 91
Design area                not read        not read        9,740 um2, 54%
=========================  ==============  ==============  ==============

The worst endpoints at global route are now the ``cand_`` and ``scan_out``
outputs against their 150 ps inside the bank, not the SRAM paths.

5. Detailed route
=================

The first detailed route (bank-route-1) stopped in its first pass:

::

    [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 55860 159600 ) ( 59850 162270 ).

Three faults stood at that pin, found one after another (bank-route-1
to bank-route-3). It was placed with its centre on the die edge, so half
of it lay outside the die (GRT-0036 had warned of it). It lay on the VDD
strap of the M5 grid:

::

    clk   M5 56782 162170 56806 162370
    strap VDD M5 56712 1071 56832 161213

And ``place_pin`` had put it off the M5 track grid (tracks at 12 + 48k
nm), where a pin of minimum width has no access point. A scratch run on
the routed guides with the pin moved onto a track passed the place where
each earlier route had stopped; taking the non-default rule off the net
had not. The clock and reset pins now stand inside the edge, on tracks,
in the gap east of the strap pair nearest the middle of the edge.

6. Routed bank and first sign-off
=================================

With the pin on a track, the bank routed without a violation in 38
minutes (bank-route-4, 0 violations after the last pass). The final
report's drop analysis stopped on the supply grid:

::

    [ERROR PSM-0069] Check connectivity failed on VDD.

and check_power_grid on the routed database lists every M1 and M2 rail
and every M3 and M4 landing of the M2-to-M5 via stacks as unconnected,
although the stacks are present (3,880 V2 and V3 cuts and 6,508 V4 cuts
on VDD). ``signoff run signoff/crag_bank.toml`` is more precise: VDD
and VSS are each not in one piece, 2,000 pins and shapes are cut off from
the ports, and the west history SRAM (``g_row[0]``, R180 against the
core's west edge) reaches neither grid, while the other five SRAMs do.
The SRAM grid's M5 straps over that macro join no strap that is a port.
The cause is not fixed yet; the final report now leaves its drop
analysis to sign-off, so that the GDS is written and the rest of the
layout can be judged.

The same run passed placement, routing (no router marker, no open or
short on a signal net), equivalence, crossings, corners, sdc,
constrained, exceptions, bench, gate-level simulation, coverage and
power, with hold met at every corner. It failed setup at SS, clock slew
at TT (72.9 ps against 60 ps at 11 register clock pins), buffers on the
scan ports, and the unread ``test_mode`` input, which now stands under
``[[allow]]`` with its reason.

The table compares the bank after global route with the routed bank
(SS setup, FF hold; flow figures from the flow's own extraction, clock
figures from ``make check-latency-bank`` with the extracted SPEF).

==============================  ================  ================
Figure                          global route      routed
==============================  ================  ================
Setup WNS, SS                   +0.1 ps           -27.1 ps
Setup TNS, SS                   0.0 ps            -1,010.6 ps
Hold WNS                        +5.4 ps           +2.3 ps
Clock insertion, SS             not measured      207.7 to 321.0 ps
Mean register clock, SS         185.1 ps (tree)   262.3 ps
Hold buffers                    3.57%             3.73% of cell area
SLVT share                      23.9%             24.2% of cells
Utilization                     53%               54.1%
==============================  ================  ================

The routed clock is 90 ps slower than the plan's 170 ps on average and
spreads over 113 ps, so the plan's split of 330 ps outside and 170 ps
inside a bank does not hold: with 321 ps latest inside the bank, the top
has 274 ps for its tree against the limit of 595 ps. The worst setup path
runs from ``u_update/candidate_addr`` to the filter's address compare.

A second run with the ``[[allow]]`` entry and ``--record`` ended:

::

    SIGNOFF OPEN crag_bank (not signed off): 20 passed; open: macros, grid,
    ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Every open check stands in ``signoff/pending`` with its figure. The DRC
deck ran on a sample of 41 of the die's 204 windows, as the command
draws them, and found no marker outside the rules that stock blocks also
break.
