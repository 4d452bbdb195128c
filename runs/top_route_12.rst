.. --------------------------------------------------------------
.. top_route_12.rst   Long-wire buffers and top clock taps
.. --------------------------------------------------------------

=================================================
Run top-route-12: long-wire buffers and two taps
=================================================

Run top-route-11 left setup at SS of -136.7 ps on 122 endpoints, 9 slews
over the limit, and clock insertion of 606.5 ps against 595 ps. This run
takes the flights and the top's own tree at their causes. The bank is
unchanged (bank-route-7).

1. Causes
=========

The endpoints that missed at SS fell into three groups, read with
sign-off's SS extraction of top-route-11 in an OpenSTA session:

=====================================================  ===========  ==========
Group                                                  Endpoints    Worst ps
=====================================================  ===========  ==========
Flights from the dispatch and accuracy registers       71           -136.7
into ``u_bank6`` and ``u_bank7``
Flights from ``u_bank7`` to the landing buffers and    10           -86.4
the register port (``cfg_rdata``, ``cand_addr``)
Register port and feedback inputs into ``u_regs``,     35           -55.0
``u_dispatch`` and ``u_accuracy``
=====================================================  ===========  ==========

The worst flight took 925 ps from the clock of
``u_dispatch/train_prev[10]`` to the pin of ``u_bank7``. Its repeaters
were BUFx6f, BUFx5 and BUFx3 cells placed by repair for the slew limit
alone, 100 to 146 ps each into 34 to 39 fF of M6, and its last wire of
about 200 um reached the pin with a slew of 252 ps. The H-tree covers
the same distance in eight x16 stages of 40 to 50 ps each. On the same
routed wires, with every buffer on a net that spans 40 um or more
swapped in place, the flights' worst slack became:

=======================  ===============  ===============
Swap to                  Flights, worst   Buffers swapped
=======================  ===============  ===============
none (top-route-11)      -136.7           0
BUFx10_ASAP7_75t_SL      -53.7            2,777
BUFx12f_ASAP7_75t_SL     -21.9            2,777
BUFx16f_ASAP7_75t_SL     -37.7            2,777
=======================  ===============  ===============

The x16 loads the wire before it with twice the input capacitance of the
x10, which costs more than its drive gains at these segment lengths.

The input paths carried hold buffers ahead of their logic: four on
``reg_addr[8]`` (115 ps at SS) and five on ``fb_tenant[0]`` (220 ps). Their
budgets count from the top's mean register clock, 564.5 ps at SS, and
their capture registers sat 50 to 60 ps earlier, while the latest of the
top's registers sat at 606 ps, which sets the hold they need. The top's
registers spread from 510 to 606 ps because the single tap buffer drove
all 21 branch buffers over the region's 162 um height: its routed net
reached the branch inputs from 467 to 506 ps, the southern branches
latest, and gates of up to 44 registers and leaves of up to 40 added
another 20 to 40 ps.

2. Changes
==========

* Every buffer on a signal net that spans 40 um or more becomes a
  BUFx12f_ASAP7_75t_SL before timing repair at placement and after each
  repair at global route (``flow/crag_tpf/long_wires.tcl``). Clock-tree
  cells, hold buffers and x12f or larger buffers stay as they are.
* Repair after global route splits every wire over 150 um (200 um in
  top-route-11).
* Two tap buffers, each at the centre of one half of the branch buffers,
  both on the return repeater's net. Gates are split at 24 registers and
  leaves hold up to 30 (44 and 40 before).

The first start of the run stopped in global route: a swap placed just
ahead of repair_timing left the parasitics inconsistent (EST-0104), and
a renewed estimate did not clear it. The swaps now follow each repair,
ahead of the stage's incremental route.

3. Repair stage on the routed top
=================================

In run eco-10 the repair stage on top-route-10 had left 133 spacing
markers in sign-off's routing check, all between 9 trunk nets and 36
signal nets that the stage had routed again. The trunk's own geometry
was unchanged. The detailed router reads an existing wire at its
layer's default width and ignores the wire's non-default rule, so it
took the 0.16 um trunk for a 0.032 um wire and routed neighbours 0.032
um from its edge, where the LEF asks for 0.072 um:

=============  ==================================================
Routing        Closest parallel wire to a trunk segment, same layer
=============  ==================================================
top-route-10   0.096 um
eco-10         0.032 um (92 pieces of 36 nets)
eco-10b        0.096 um, none below 0.072 um
=============  ==================================================

The stage now holds each trunk net as a special net at its drawn width
while the changed nets are routed, and gives it back its wire and rule
afterwards (``flow/crag_tpf/eco.tcl``). It stops if the router wrote to
a held net. Rerun on top-route-10 (eco-10b), sign-off's routing and
clocks checks passed:

=======================  ==============  ==============
Figure                   eco-10          eco-10b
=======================  ==============  ==============
Nets changed             329             427
Router passes            4, clean        4, clean
Routing check markers    133             0
Setup at SS, sign-off    -57.2 ps        -62.2 ps
Hold at FF, sign-off     +7.5 ps         +7.5 ps
Bank pin spread, SS      19.0 ps         8.8 ps
=======================  ==============  ==============

The starting point of eco-10b read 1.2 ps worse hold at FF than
eco-10's, for reasons not found, so it placed more hold buffers. Its
drc, lvs, ir, levels and the project's checks were not run, and the
final stage still reads the routed top.

4. Results
==========

The run started from placement (synthesis and floorplan were equal to
top-route-11's), with the flow of commit 8125576 and 8 threads. Global
route's repair ran 34 minutes (2,082 buffers on 1,586 nets, against 983 at
200 um), and global route ended at +8.1 ps of setup and +10.0 ps of hold
on the flow's estimate (top-route-11: -53.3 ps). The detailed router's
seven passes left 15 violations on the trunk net ``clk_branch_mid_1`` and
two signal nets, one of them a short that sign-off's lvs check found in
a first sign-off run. The route fix stage then routed those three nets
again with every other wire held, and left no violation (19 minutes).

Sign-off of the final database, and the project's checks on it:

=================================  ==============  ==============
Figure                             top-route-11    top-route-12
=================================  ==============  ==============
Setup at SS                        -136.7 ps       -57.7 ps
Endpoints missing setup at SS      122             28
Setup TNS at SS                    -4,888 ps       -374 ps
Setup at TT, FF                    pass            pass
Hold at FF, functional mode        +0.5 ps         +2.7 ps
Hold at FF, shift mode             +0.5 ps         -1.2 ps
Slews over the limit at SS         9               1
Bank pins, spread at SS            12.9 ps         8.5 ps
Latest top register at SS          606.5 ps        559.4 ps
Hold buffers                       2.18%           2.00%
SLVT share                         24.77%          25.55%
Static drop, VDD and VSS           4.79%, 6.37%    4.80%, 6.37%
Flat setup at SS, FF               -195.1, +144.0  -97.3, +179.8
Flat hold at SS, FF                +24.3, +0.5     +25.3, +4.3
Flat skew at SS, FF                62.9, 55.8      51.4, 50.4
Clock insertion at SS, FF          606.5, 466.0    575.3, 440.9
=================================  ==============  ==============

All 28 endpoints that miss at SS are flights: 27 from the dispatch and
accuracy registers into ``u_bank6`` and ``u_bank7``, and one from
``u_bank5/cfg_rdata`` into the register port. The input paths that
missed before now pass: the top's registers lie within 21 ps of their
mean clock (539.0 ps at SS, late, in the clock report), so the inputs' budgets, which count from
that mean, no longer meet capture registers 60 ps earlier, and their
hold needs fewer buffers. The worst flight still takes 789 ps from the register's
output to the pin of ``u_bank7``: its repeaters are x12 to x24 cells, but
several of the RVT and LVT ones that repair chose take 100 to 129 ps into
33 to 41 fF, so each stage of about 150 um is slower than the H-tree's.
The miss in hold at FF in the shift mode, -1.2 ps from ``scan_in[1]`` to
``u_map/g_history[0].newer_q[27]``, is new: the flow repairs the scan
inputs' hold against their budget, without the 20 ps that it keeps for
the data inputs, and sign-off's reference register lies 56 ps before
that register's clock.

The stand-alone cell area of the top grew from 5,032 to 5,598 um2 in
sign-off, by the larger repeaters and the wires split at 150 um.

Sign-off ended SIGNOFF OPEN: 26 checks passed, and slack, electrical, ir
and drc failed only on items that stand in ``signoff/pending``. The drc
check found one V1.S.2 marker in the top's region, at (43.80, 84.61) um,
in its 375 sampled windows. A ``--record`` run (``--only`` the checks
that give the recorded figures) renewed ``runs/signoff.csv``, and the full
run's record check passed against it. The ``--release`` run ended
SIGNOFF FAIL on slack, electrical, ir and drc, with 26 checks passed. ``make handoff`` built and read
back the 18 hand-off views of this run, once its SPEF session linked the
SDC that the extraction reads.

5. Not run or not checked
=========================

* The repair stage on the routed database was not run on this top; a
  trial started on the routed database was stopped to give its cores to
  the route fix.
* The RC of the placement estimate for the clock nets below the taps is
  the H-tree's (0.16 um wire), so the tree stage placed the top's
  registers about 40 ps earlier than the routed figures; global route and
  the later stages use the layers' own values.
