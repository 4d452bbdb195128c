.. --------------------------------------------------------------
.. top_route_14.rst   Clean sign-off run, tree spacing trial
.. --------------------------------------------------------------

=====================================================
Run top-route-14: clean sign-off run and tree trial
=====================================================

Run top-route-14 is ``make signoff`` in a fresh clone with an empty build
folder at commit 381abae, with the thread counts that the flow pins. Both
levels are built from synthesis through the route fix, repair, swap and
final stages, and signed off in one run. Before its sign-off step the
clone moved to commit 07105d4, which changes only the text of the
pending row and the integration notes. The run also serves as the record
of a trial on the clock tree (tree-14) and of the static drop's bound.

1. The run
==========

The stages took the times below, on a machine that ran the trial
of section 3 at the same time.

===========================  ==========  =========================================
Stage                        Minutes     Result
===========================  ==========  =========================================
Bank, synthesis to GDS       47          equal to the bank of eco-13a
Top, synthesis to tree       14
Top, global route            81          no overflow, setup +15.2 ps with the
                                         flow's margins
Top, detailed route          30          passes 16,099 to 0
Repair, swap, final          29          198 nets routed again, 46 cells added,
                                         passes 1,367, 47, 14, 0; the V1 corner
                                         cut of ``clk_top_branch_21`` repaired
Bank sign-off                9           SIGNOFF PASS, 29 checks
Top sign-off                 21          SIGNOFF OPEN, 29 checks pass, ir open
Project checks               32          all pass
===========================  ==========  =========================================

Every stage repeated run top-route-13 and eco-13a. The final netlists of
both levels equal eco-13a's, and a KLayout comparison of the final GDS
files finds no difference in geometry at either level. Run eco-13a was
assembled from the repair stage of a later commit on top-route-13's
routed database. Its layout now comes out of one clean build at one
commit.

2. Sign-off and the project's checks
====================================

The bank's sign-off ended SIGNOFF PASS with 29 checks. The top's ended
SIGNOFF OPEN: 29 checks pass, the record check among them, and only ir
is open, in ``signoff/pending``. The figures are eco-13a's to the last
digit, as the equal layouts predict.

================================  ==========================================
Figure                            top-route-14
================================  ==========================================
Setup SS, TT, FF (functional)     +12.0, +144.5, +213.1 ps
Setup SS (shift)                  +241.4 ps
Hold SS, TT, FF (both modes)      +30.8, +15.7, +6.3 ps
Slew, DRC, routing, lvs, clocks   pass (drc on 375 of 1,872 windows)
Static drop VDD, VSS              4.80%, 6.38% against 2%
Cell area, power                  5,624.1 um2, 404.3 mW
Record                            pass (18 figures against eco-13a's)
================================  ==========================================

Sign-off's drc reads 375 of the die's 1,872 windows of 10 um, drawn with
a bias to the most wired. Two more draws (``signoff run --only drc
--seed 1`` and ``--seed 2``) ran on eco-13a's GDS, whose geometry equals
this run's, and passed as well. The draws overlap, so part of the die
has still not been read by the deck.

The project's checks of ``make signoff`` passed on the final databases
and sign-off's parasitics, with the figures below.

====================================  ==================================
Figure                                top-route-14
====================================  ==================================
Flat setup SS, FF                     +4.7, +209.3 ps
Flat hold SS, FF                      +25.3, +6.3 ps
Flat skew SS, FF                      61.1, 55.4 ps
Insertion SS, FF (flat)               585.0, 449.8 ps
``make check-latency``                585.0 ps
Hold buffers, SLVT share              2.03%, 25.63%
Bank utilization, channels            53.27%, 7 channels of at most 12 um
Scan                                  68 chains shift, functional mode
                                      free of scan data
Four-state reset                      no unknown control output
Mutant proofs                         pass (``top_dispatch``, ``bank_tag``)
====================================  ==================================

``make handoff HANDOFF_RUN=top-route-14`` wrote every view from the
run's final databases, with its manifest at commit 07105d4, and read each
one back (exit 0).

3. Bank clock pin spread
========================

The eight bank clock pins of eco-13a arrive over 21.0 ps at SS (380.2 to
401.2 ps), where eco-12d's, on the same tree, arrived over 8.1 ps. The
tree is as ``flow/crag_tpf/clock.tcl`` builds it in both runs: the 16
bank-side buffers are BUFx16f cells at the same places in the tree
stage's database and the final one, no repair resized or moved one, and
the tree stage's own estimate puts the pins within 6.0 ps. The spread
comes from the detailed route. Each tree net takes 3 to 26 fF from the
bus wires beside it on M6, and the extraction puts the coupling of a
straight segment at its far end. In eco-13a the east half lost on each
count, as the stage delays at SS below show (sign-off's SPEF, with the
banks' views).

===========================  ==============  ==============
Stage after the branch       Banks 0 to 3    Banks 4 to 7
buffer                       (ps)            (ps)
===========================  ==============  ==============
``clk_branch`` wire          17.8            22.3
Branch repeater              27.2            28.5
Leg wire                     15.9            19.7
Half buffer                  28.6            29.4
Half wire                    19.3 to 25.8    19.2 to 22.9
Quarter buffer               33.1 to 34.7    33.0 to 33.7
Quarter wire                 17.4 to 21.6    22.1 to 24.5
===========================  ==============  ==============

The east leg ``clk_branch_mid_1`` detoured around bus segments over
``u_bank5`` (23.0 um of M7 and 22 pairs of M6 and M7 vias), and the east
quarter nets took 26.3 and 30.2 fF against 21.5 and 22.6 fF in the west.

Trial tree-14 gave every tree net 0.128 um of spacing on M6 and M7, the
quarter nets by a rule of their own, to cut the coupling. It ran from the
tree stage of top-route-13's placement through detailed route: global
route had no overflow and met the flow's setup margins, and the router
ended with no violation in 27.6 minutes. But the router took the spaced
nets down to M4, M5 and M2 to reach their pins (13.5 to 14.2 um of M4 on
two quarter nets, 9.2 um of M4 and 7.0 um of M5 on ``clk_half_0``), and
the pins arrived later and further apart. The table compares the two
detailed routes on the same extraction (the flow's rules and cut
resistances, as in the repair stage) and the same SDC, at SS.

==========================  ==================  ==================
Figure                      top-route-14        tree-14
==========================  ==================  ==================
Bank pins, SS               380.1 to 401.0 ps   402.9 to 440.7 ps
Spread, mean                20.9 ps, 392.4 ps   37.8 ps, 415.9 ps
Worst setup, flow margins   -18.7 ps            -86.3 ps
==========================  ==================  ==================

The rule was dropped. A tree whose M6 wires are drawn before the signal
route, with keep-outs along them, would hold both the layer and the
neighbours, and is left for a later run.

4. Static drop
==============

The drop is unchanged at 4.80% on VDD and 6.38% on VSS against the
top's share of 2%, and stays in ``signoff/pending`` after the three
attempts of top-route-4, top-route-5 and top-route-8. Its floor on the
assumed bump grid follows from the layers alone. Sign-off feeds each
bank's 70.6 mA (49.45 mW at 0.7 V) at the mid-line of its M5 supply
straps, 60 um from both bump rows, so half of it must cross 60 um of
vertical metal. Above a bank's 130 um share of the die width, that metal
is listed below.

==============================  ======  ================  =========
Vertical metal of one rail      Count   Width, ohm/sq     Sq per um
==============================  ======  ================  =========
M9 mesh, 2 um every 6 um        21.7    2 um, 0.401       108.0
Bank M5 straps                  21      0.408 um, 0.463   18.5
==============================  ======  ================  =========

The two come to 0.47 ohm over 60 um, and 35.3 mA through them drops
16.7 mV, 2.4% of the supply, with no via stack, spreading from the bump
or horizontal path counted. M8 runs east and west and does not help, and
M9 already carries a third of its width for each rail at the deck's
widest strap and spacing. The share can be met only with more vertical
supply metal, which would have to be M7 (the top's long wires), or with
bumps nearer the banks' mid-line, a 120 by 60 um grid that the slice's
bump map would have to provide.

5. Not run or open
==================

* ``signoff run --release`` was not run on top-route-14. Its databases
  equal eco-13a's, whose ``--release`` run ended SIGNOFF FAIL on ir alone.
* The bank clock pins spread over 20.9 ps at SS; the trial of section 3
  made it worse and was dropped.
* The static drop of section 4.
