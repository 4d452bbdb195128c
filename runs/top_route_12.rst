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

The run had not reached sign-off at this commit.
