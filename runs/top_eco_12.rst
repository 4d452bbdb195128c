.. --------------------------------------------------------------
.. top_eco_12.rst   Repair on the routed top and the bank's views
.. --------------------------------------------------------------

=========================================================
Runs eco-12a to eco-12d: routed repair and the bank views
=========================================================

Run top-route-12 left setup at SS of -57.7 ps on 28 endpoints, hold in
the shift mode at FF of -1.2 ps from ``scan_in[1]``, one slew over the
limit, one V1.S.2 marker, and flat setup at SS of -97.3 ps. Its routed
database (after the route fix) is the start of every run here; the
placement, tree and route are top-route-12's, and the bank is
bank-route-7's.

1. Changes to the flow
======================

* The repair stage on the routed database (``flow/crag_tpf/eco.tcl``)
  reads the route fix's result, ``5_5_fix.odb``, and the final stage
  reads its result, ``5_6_eco.odb``; ``make crag_tpf-final`` and ``make
  signoff`` run it. Nets that the router leaves with violations are
  routed again with every other wire and the clock trunk held, as in the
  route fix stage.
* The nets at sign-off's layout markers that eco.mk lists are routed
  again (top-route-12: V1.S.2 at (43.80, 84.61) um, the clock net
  ``clk_top_branch_10`` and the signal ``head_addr[233]``).
* A slew driver at the largest size of its flavour goes to the SLVT cell
  of the same size and layout.
* The scan inputs get the flow's 20 ps of input hold margin, as the data
  inputs have (``constraints/crag_tpf/flow.sdc``).

2. eco-12a: the stage on top-route-12
=====================================

The stage changed 277 nets (133 hold buffers; 2 cells sized up and 33
swapped to SLVT by the setup repair, 1 sized up for slew) and the router
left none of its 896 first-pass violations after
four passes (18.5 minutes). Sign-off's timing of the result, with the
bank's views of bank-route-7 as they stood, passed setup and hold in both
modes at every corner; slew kept one pin at 322.6 ps, and routing passed.
The run was stopped during drc, when the flat timing of the same database
(``make check-flat-timing``) read setup at SS of -87.3 ps from the
outputs of banks 5 to 7 and -20.9 ps into the inputs of bank 7.

3. The bank's views
===================

Sign-off times the top by the bank's Liberty views. The views came from
``flow/lib/abstract.tcl``, which extracted the bank's parasitics in its
own session and then wrote the views; the timer of that session did not
use the extracted parasitics. The slow view therefore read the bank's
clock tree at 62 to 90 ps where the bank's SPEF gives 113 to 175 ps, the
clock pin at 2.3 fF where it is 14.0 fF, and the clock to
``cfg_rdata[4]`` at 177 ps where the bank times 270 ps:

====================================  ============  ============
Slow view of bank-route-7             As written    From the SPEF
====================================  ============  ============
Clock tree, min and max (ps)          65.6, 86.1    119.2, 166.6
Clock to ``cfg_rdata[4]``, 1.44 fF    176.9         259.0
``train_prev[34]`` setup (rise)       -18.5         -63.7
``train_prev[34]`` hold (rise)        42.3          89.6
Fast view, ``train_prev[34]`` hold    30.2          73.0
``clk`` pin capacitance (fF)          2.3           14.0
====================================  ============  ============

The bank's outputs were thus timed about 85 ps early at the top, and its
inputs' setup about 45 ps pessimistically. The views are now written
from the bank's final SPEF, the extraction that sign-off repeats (equal
to sign-off's but for its header), and a routed bank without it stops
the view. With them the top-level timing of eco-12a read setup at SS of
-85.3 ps on the same bank outputs (flat: -87.3 ps), and hold at FF of
+7.3 ps.

The remaining gap to flat timing is at the bank's inputs: the view's
setup arcs are scalars taken at a sharp transition, while the top drives
the inputs through up to 150 um of wire. In flat timing the input buffer
behind ``u_bank7/train_prev[34]`` took 95 ps at the transition it gets,
and bank 7's inputs missed by 20.9 ps where the view read +8.3 ps.

The project's ``make check-latency`` adds the bank's own insertion (204.3
ps from its pin, timed with its pin driven by the budget's driver) to the
arrival at each bank pin. With the view's 14.0 fF at the pin, that
arrival now carries the pin net's load as well, and the sum read 595.9 ps
for eco-12a against 595 ps, where flat timing reads 575.3 ps.

4. eco-12b to eco-12d: the stage with the corrected views
=========================================================

Each run starts again from top-route-12's routed database, with the
bank's views from the final SPEF. There, setup at SS read -99.0 ps on 29
endpoints, every one a path from a bank output: the register read return
(``cfg_rdata`` into ``u_regs/reg_rdata_q``) and the candidates of bank 7
into the landing buffers.

==========================  ===============  ===============  ===============
Figure                      eco-12b          eco-12c          eco-12d
==========================  ===============  ===============  ===============
Stage's changes             sizing and Vt    as eco-12b, and  as eco-12c, and
                            swap             12 bank outputs  30 ps at the
                                             buffered at the  bank inputs,
                                             pin              400 iterations
Setup SS in the session     -72.4 ps         -19.1 ps         -19.1 ps
after repair                (3 endpoints)    (1)              (1)
Nets changed, cells added   363, 130         363, 147         363, 147
Router passes               stopped in the   2195, 103, 40,   2815, 110, 38,
                            third (DRT-1231) 0 (18.1 min)     0 (18.7 min)
Setup SS, extracted         not reached      -67.5 ps, 11     -58.2 ps, 10
                                             endpoints        endpoints
Hold FF, extracted          not reached      +7.0 ps          +7.0 ps
==========================  ===============  ===============  ===============

eco-12b's router stopped with DRT-1231 on the scan input of
``u_dispatch/lookup_valid[4]``, a net that the stage had not touched;
the stage now routes the nets of such pins again and restarts (no
restart was needed in eco-12d, so that path has not yet run).

The session times a buffered bank output's long net with its extracted
wire capacitance as a lumped load until it is routed again, without the
wire's resistance: it read -19.1 ps where the extraction of the result
read -67.5 and -58.2 ps. The bank output buffers brought the clock to
the pin of ``u_bank7/cfg_rdata[4]`` from 297 ps at 25.9 fF and a 113 ps
transition to 272 ps at 3.2 fF, and the buffer drives the wire with a
24 ps transition.

5. eco-12d, sign-off and the project's checks
=============================================

The figures of eco-12d are listed below: sign-off's full run (with
``--record``) and the project's checks on its final database and
parasitics.

===================================  ===============  ===============
Figure                               top-route-12     eco-12d
===================================  ===============  ===============
Setup SS, sign-off (bank views)      -57.7 ps, 28     -58.2 ps, 10
                                     (former views)   endpoints
Setup TT and FF                      pass             pass
Hold, functional and shift, FF       +2.7, -1.2 ps    +7.3, +7.3 ps
Slew over 320 ps                     1 pin            none
Clocks, routing, lvs                 pass             pass
DRC markers (375 of 1,872 windows)   1 V1.S.2         1 V1.S.2, the same
Static drop VDD, VSS                 4.80%, 6.37%     4.80%, 6.38%
Cell area (sign-off)                 5,598.5 um2      5,612.4 um2
Power (sign-off, TT)                 404 mW           404.2 mW
Flat setup SS, FF                    -97.3, +179.8    -57.7, +189.3 ps
Flat hold SS, FF                     +25.3, +4.3      +25.3, +7.3 ps
Flat skew SS, FF                     51.4, 50.4       51.6, 50.6 ps
Insertion SS, FF (flat)              575.3, 440.9     575.4, 441.0 ps
``make check-latency`` sum           583.3 ps         595.9 ps (fails)
Hold buffers, SLVT share             2.00%, 25.55%    2.02%, 25.56%
Scan shift and functional state      pass             pass
===================================  ===============  ===============

The V1.S.2 marker sits between the router's V1 at the access point of
the CLK pin of the clock gate
``g_landing[5].u_landing/g_entry[1].u_entry_gate/u_icg_clone_1``
(ICGx8DC_ASAP7_75t_SL) and a V1 of the cell's own obstruction, corner
to corner. Routing that net and ``head_addr[233]`` again in the stage put
the cut back at the same access point; the marker list in eco.mk did not
clear it.

The paths left are the register read return from banks 5 to 7: from the
clock pin of ``u_bank7`` at 391 ps, the bank's read register reaches its
``cfg_rdata`` pin after 272 ps, the repeated flight of about 970 um to
the top's region takes 614 ps over 13 SLVT repeaters, and the eight-way
OR and the merge with the top's own read data take 200 ps more, against
the capture at ``u_regs/reg_rdata_q`` at 460 ps early. The read data
register has room in its clock of about 40 ps before it leaves the
50 ps window of the port registers, so a skew of its clock would not
close the 58 ps. A register stage on the read return, with the
acknowledge one cycle later, is an RTL change, reviewed like the clock
change, for the next run of the top from synthesis.
