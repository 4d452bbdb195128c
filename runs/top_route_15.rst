.. --------------------------------------------------------------
.. top_route_15.rst   Bank clock pins balanced after routing
.. --------------------------------------------------------------

====================================================================
Runs eco-15 and top-route-15: bank clock pins balanced after routing
====================================================================

Run top-route-14 left the eight bank clock pins 21.0 ps apart at SS
(19.3 ps at FF), against the 15 ps of the specification (section Clock).
The tree was balanced as built (6.0 ps after the tree stage); the
spread came from the coupling of the routed bus wires beside the tree's
M6 wires (run record top-route-14, section 3). A spacing rule on the tree
nets made it worse (trial tree-14). Which nets a route lays beside the
tree changes from run to run, so the tree is now balanced again after
routing, on the extraction of the routed top.

1. Change to the flow
=====================

The repair stage (``flow/crag_tpf/eco.tcl``) first runs
``flow/crag_tpf/clock_balance.tcl``. It times every choice of SLVT, LVT
and RVT for the four quarter buffers and the two half buffers of the
H-tree (729 choices) at SS and FF on the stage's extraction, and keeps
the one with the smallest bank pin spread at the worse corner, with the
fewest cells changed among equals. A choice may not make the latest bank
pin later at SS, since that pin sets the domain's insertion, nor the
top's tap more than 10 ps later. The kit's flavours of a cell share one
layout, so no wire changes and the extraction stays valid for the
repairs that follow. ``make check-pin-spread`` (``scripts/pin_spread.tcl``)
judges the bank pin spread at SS and FF against 15 ps, one session a
corner on sign-off's SPEF of that corner. On top-route-14's final
database and SPEF it fails at 21.0 and 19.3 ps.

2. The run
==========

Run eco-15 is ``make signoff`` at commit ac24936 in the clone and build
folder of run top-route-14. The clone moved to commit 6ed6360 (the new
check and its bad-input case) while the repair stage ran, before any
stage that reads those files. Only the stages whose inputs changed ran
again: the repair stage on top-route-14's routed database
(``5_5_fix.odb``), the swap and final stages, both sign-off runs and the
project's checks. The bank and the top up to the route fix are
top-route-14's.

The balance kept LVT for ``clk_quarter_buffer_1`` (banks 2 and 3) and
``clk_half_buffer_0`` (banks 0 to 3 and the top's registers):

==================  ============================================  ==============
Stage's extraction  Bank pins, SS (ps)                            Spread SS, FF
==================  ============================================  ==============
Built               391.9 389.1 380.1 384.3 397.4 396.3 401.0     20.9, 19.2
                    399.3
Balanced            399.3 396.5 396.4 400.7 397.4 396.3 401.0     4.7, 13.5
                    399.3
==================  ============================================  ==============

The top's tap moved 7.4 ps later at SS, with the west half buffer, and
the flights from the top's registers to ``u_bank7`` lost the same: the
stage's setup with its margins went from -58.7 to -66.1 ps before
repair. The setup repair by sizing reached +5.0 ps, hold reached +0.6
ps at FF, and the stage routed 207 nets again (49 cells added, 4
resized) with passes of 1,528, 44, 16 and 0 violations in 23.1 minutes.
The swap stage moved 5 cells to SLVT (-15.1 to +5.2 ps).

3. Sign-off and the project's checks
====================================

The bank's sign-off ended SIGNOFF PASS with 29 checks. The top's ended
SIGNOFF OPEN: 29 checks pass, the record check among them (18 figures
within 2% of top-route-14's), and only ir is open.

================================  ==============  ==============
Figure                            top-route-14    eco-15
================================  ==============  ==============
Setup SS, TT, FF (functional)     +12.0, +144.5,  +11.1, +143.9,
                                  +213.1 ps       +212.7 ps
Hold SS, TT, FF (both modes)      +30.8, +15.7,   +30.8, +15.7,
                                  +6.3 ps         +6.3 ps
Port registers, mean at SS        507.0 ps        514.0 ps
Slew, DRC, routing, lvs, clocks   pass            pass
Static drop VDD, VSS              4.80%, 6.38%    4.80%, 6.38%
Cell area, power                  5,624.1 um2,    5,624.3 um2,
                                  404.3 mW        404.3 mW
================================  ==============  ==============

The project's checks of ``make signoff`` passed on the final databases
and sign-off's parasitics. The figures below compare them with
top-route-14's. The bank pin rows come from ``make check-pin-spread``
(for top-route-14, its script by hand on the final database and SPEF),
with the spread in parentheses.

====================================  ==============  ==============
Figure                                top-route-14    eco-15
====================================  ==============  ==============
Bank clock pins, SS                   380.2 to 401.2  396.4 to 401.4
                                      ps (21.0)       ps (5.0)
Bank clock pins, FF                   292.4 to 311.7  298.1 to 311.9
                                      ps (19.3)       ps (13.9)
Flat setup SS, FF                     +4.7, +209.3    +6.3, +209.0
                                      ps              ps
Flat hold SS, FF                      +25.3, +6.3 ps  +25.3, +6.3 ps
Flat skew SS, FF                      61.1, 55.4 ps   51.9, 53.1 ps
Insertion SS, FF (flat)               585.0, 449.8    585.2, 450.0
                                      ps              ps
Top registers, SS (flat)              453.7 to 567.4  460.3 to 574.8
                                      ps              ps
Hold buffers, SLVT share              2.03%, 25.63%   2.03%, 25.63%
Scan, reset, mutant proofs            pass            pass
====================================  ==============  ==============

The clock report (``make crag_tpf-clock-final``, the final database
and its SPEF, the bank's views) reads the bank pins at 396.4 to 401.4 ps
at SS and 298.1 to 311.9 ps at FF, spreads of 5.0 and 13.9 ps, and the
top's registers at a mean of 553.1 ps at SS.

The flat run's tightest bank ports moved with the top's registers: the
inputs of ``u_bank7`` at SS from +13.2 to +10.7 ps, its outputs from
+20.4 to +26.4 ps. The tightest hold at a bank port, into ``u_bank0`` at
FF, stays at +24.2 ps, since the top's registers and banks 0 to 3 moved
together. The latest register is still in ``u_bank6``, 0.2 ps later
than before. In this run the SS spread was judged by ``make
check-latency`` (5.0 ps, pass), which held the rule at commit 6ed6360.
The rule then moved to ``make check-pin-spread``, which judges both
corners; it ran on the same final database and sign-off SPEFs at commit
f5e2c84, and passed. Its bad-input case (``make check-pin-spread-case``,
one quarter buffer as a BUFx2) fails there at 70.2 ps at FF, as it
must.

``make handoff HANDOFF_RUN=eco-15`` wrote every view from the run's
final databases, with its manifest at commit 6ed6360, and read each one
back (exit 0).

4. Static drop
==============

The static drop is unchanged (4.80% and 6.38% against 2%), since the
grid and the currents are top-route-14's. A what-if on top-route-14's
final database measured how far vertical M7 supply straps over the banks
would take it: straps of 0.544 um (the widest the deck allows on M7)
were added as special wires over every bank, each joined to the bank's
stacks and to the M8 straps of its rail by real cuts, and sign-off's ir
check (``--only ir`` on a scratch configuration that named the what-if
database) ran on each pattern. The unmodified database gave exactly the
run's figures first.

==========================  ================  ===========  ===========
Straps per rail and bank    M7 tracks taken   VDD          VSS
==========================  ================  ===========  ===========
none                        0                 4.80%        6.38%
11 (every second pair)      12.9%             4.46%        6.01%
21 (every pair)             24.6%             4.21%        5.74%
41                          48.3%             3.89%        5.28%
81 (upper bound)            89.2%             3.51%        4.73%
==========================  ================  ===========  ===========

A fit of the drop against the vertical conductance leaves about 14.9 mV
(2.1%) on VDD at ``u_bank2`` and 21.8 mV (3.1%) on VSS at ``u_bank7``
with unlimited vertical metal. That part comes from the spreading out of
the bumps, the M8 mesh and the stacks. Each VSS bump lies halfway
between two VSS straps of M9 and so feeds two of them, against three for
a VDD bump, and ``u_bank7`` has no VSS bump to its east. The 2% share
therefore needs a change to the assumed bump grid, which is the slice's,
and the straps were not added to the flow. The what-if was not routed,
timed or checked for DRC.

5. Run top-route-15
===================

Run top-route-15 is ``make signoff`` in a fresh clone with an empty
build folder at commit 6ed6360, with the thread counts that the flow
pins. Both levels were built from synthesis through the route fix, the
repair stage with the balance, the swap and final stages, and signed
off, and the project's checks ran. Global route gave +15.2 ps with the
flow's margins, as in top-route-14, and the repair stage made the same
choice (LVT on ``clk_quarter_buffer_1`` and ``clk_half_buffer_0``) and
routed the same 207 nets with the same passes. The final netlists of
both levels equal eco-15's, and a KLayout comparison of the final GDS
files finds no difference in geometry at either level. The bank's
sign-off ended SIGNOFF PASS (29), and the top's SIGNOFF OPEN with 29
checks passed and only ir open, with eco-15's figures. The project's
checks passed with eco-15's figures as well. make signoff ended with
exit status 0. ``make check-pin-spread`` at commit f5e2c84 on its final
database and sign-off SPEFs read 5.0 ps at SS and 13.9 ps at FF.

6. Not run
==========

* ``signoff run --release`` was not run on eco-15 or top-route-15; it
  would fail on the static drop alone.
* drc read the usual draw of 375 windows in each run, and a second draw
  (``--seed 1``, 100 minutes at two cores) passed on eco-15's GDS. The
  draws overlap, so part of the die has still not been read by the deck.
* The balance chooses among threshold flavours only, so its steps are
  coarse (about 9 ps at SS and 3 ps at FF for LVT against SLVT). The FF
  spread of 13.5 ps is left by the route's coupling, which a flavour
  choice moves little at FF.
