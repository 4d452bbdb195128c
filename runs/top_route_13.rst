.. --------------------------------------------------------------
.. top_route_13.rst   Clean run with the register read return stage
.. --------------------------------------------------------------

=========================================================
Run top-route-13: clean run with the read return register
=========================================================

Run top-route-13 is ``make signoff`` in a fresh clone with an empty
build folder. It lays out the RTL with the register stage on the
register read return (commit 86d9c4f), which no earlier run had placed,
and both levels are rebuilt from synthesis. The clone began at commit
f3d7dc8; while the top's stages ran, the clone was moved forward to the
commits listed below, each of which changed only files that the stages
still ahead of it read, so every stage was rebuilt by its content stamp
from the files of the final commit e00bc4e (sign-off's pending list is
that of 331cf2b). The bank came out equal to bank-route-7 within the
record's 2%.

1. Changes since eco-12d
========================

* RTL: ``u_regs/bank_read_q`` registers the eight-way OR of the banks'
  ``cfg_rdata``, and the read data register takes it a cycle later
  (acknowledge in n+5). Design review, section 6.
* Repair stage: 40 ps of setup margin at the bank inputs beyond the view,
  since 30 ps left bank 7's inputs at -2.7 ps in eco-12d's flat timing.
* Repair stage: the restart after DRT-1231 looks the pin up by the name
  that the router logs (commit 2226111).
* Repair stage: the nets on cells beside a new or resized cell are routed
  again with the changed nets (commit 4533417).
* Swap stage after the repair (``flow/crag_tpf/swap.tcl``, commit
  e00bc4e): setup that the repair's own route leaves is repaired by
  threshold swaps alone, on the repair's extraction, and the final stage
  reads its result.
* ``make check-latency`` tables the bank's insertion over the transition
  at its clock pin (commit da19737).

2. The top's stages
===================

Global route met setup at SS with the flow's margins (+15.2 ps, no
overflow) and the router's passes went 16,099, 1,506, 993, 54, 34, 34
and 0 in 31 minutes. The route fix found nothing to repair. Global route
took 85 minutes, most of it repair_design on the long wires.

The repair stage took three attempts:

===========  ===============================================  ==========================
Attempt      What happened                                    Fixed by
===========  ===============================================  ==========================
1 (f3d7dc8)  The router stopped with DRT-1231 on the SE pin   Commit 2226111: the
             of ``g_landing[1].u_landing/g_entry[1]``         log's escaped name is
             ``.addr_q[26]``; the restart stripped the        looked up as it stands
             escapes from the pin's name, found no pin and
             stopped (FLW-0997)
2 (2226111)  The restart ran, but a second detailed_route in  Commit 4533417: nets
             the same session routed the whole top again      beside new or resized
             (15,577 violations in the first pass, 624 after  cells lose their wires
             six) and the first fix round left 624; stopped   before the first route
3 (4533417)  91 nets beside the 44 new and 4 resized cells    clean
             routed with the 98 changed ones; no DRT-1231;
             passes 1,457, 68, 15, 0 in 17.1 minutes
===========  ===============================================  ==========================

The repair's own extraction of its result read setup at SS of -18.6 ps
on ``u_regs/bank_read_q[8]`` (flow margins included), where its session
had read +5.2 ps before the route: the nets that it routed again on the
flight from ``u_bank7/cfg_rdata[8]`` came out slower. The swap stage then
moved 21 cells of the four paths within 5 ps to SLVT, among them the
repeaters of that flight, the OA21 of the register's synchronous reset
and ``bank_read_q[8]`` itself, and read +5.5 ps with hold and slew
unchanged (``reports/.../5_7_swap.rpt``).

3. Sign-off
===========

The bank's full run ended SIGNOFF PASS (29 checks), and so did its
``--release`` run on the same database. The top's full run ended SIGNOFF
FAIL:

================================  ====================  ====================
Figure                            eco-12d               top-route-13
================================  ====================  ====================
Setup SS, functional              -58.2 ps, 10 ends     +12.0 ps
Setup TT, FF                      +105.3, +188.4 ps     +144.0, +213.5 ps
Hold SS, TT, FF (both modes)      +27.2, +15.2, +7.3    +24.8, +14.5, +6.3
Slew over 320 ps                  none                  11 pins at FF
Port registers from their mean    18.3 ps               19.2 ps
Clocks, routing, lvs, levels      pass                  pass
DRC markers                       1 V1.S.2              1 V1.S.2
Static drop VDD, VSS              4.80%, 6.38%          4.80%, 6.38%
Cell area                         5,612.4 um2           5,623.2 um2
Power                             404.2 mW              404.3 mW
Record                            pass                  2 figures moved
================================  ====================  ====================

The worst setup path at SS is now from the port ``reg_addr[6]`` into
``u_regs/flush_tenant[0]``. The read return into ``bank_read_q`` has
+18.8 ps at SS (design review R3, estimated at +15 to +35 ps), and the
new short path from ``bank_read_q`` to ``reg_rdata_q`` holds by +31.0 ps
at FF (R4), in a top-level session with the bank's views on sign-off's
parasitics.

The slew check failed at FF only, on 11 loads of ``u_regs/net8936`` by
up to 5.6 ps: one BUFx24_ASAP7_75t_SL drives 90 inputs over 31 fF of
wire. The repair stage repairs slew by sizing alone, and that driver is
at the largest size and flavour, so the net has to be split. The slack
check failed only because the pending list still held the setup row of
eco-12d, and the record check on the two figures that the new layout
moved (setup slack, excepted endpoints). The pending list now holds the
slew row (commit 331cf2b), and a second full run of the top on the same
databases, with ``--record``, renewed ``runs/signoff.csv`` and ended
SIGNOFF OPEN: 26 checks pass, and ir, drc and electrical are open.

The DRC marker sits at (29.05, 157.31) um: the router's V1 on
``clk_top_branch_21`` at the access point of the CLK pin of
``g_landing[0].u_landing/g_entry[5].u_entry_gate/u_icg``
(ICGx8DC_ASAP7_75t_SL) lies 18.4 nm corner to corner from the pin's own
V1, against 23 nm for two cuts with M2 end caps (V1.S.2). eco-12d's
marker was the same kind of cut, 20.6 nm from the CLK pin's V1 of
another such gate. The technology LEF gives V1 only a plain spacing of
18 nm, so the detailed router does not see the rule.

4. The project's checks
=======================

The project's checks ran on the final databases of both levels and on
sign-off's parasitics, as ``make signoff`` runs them. Every one passed.

====================================  ================  ================
Figure                                eco-12d           top-route-13
====================================  ================  ================
Flat setup SS, FF                     -57.7, +189.3 ps  +4.7, +209.3 ps
Flat hold SS, FF                      +25.3, +7.3 ps    +24.8, +6.3 ps
Flat skew SS, FF                      51.6, 50.6 ps     61.1, 55.4 ps
Insertion SS, FF (flat)               575.4, 441.0 ps   585.0, 449.8 ps
``make check-latency``                575.4 ps          585.0 ps
Bank clock pins, SS                   383.5 to 391.6    380.1 to 401.2
Hold buffers, SLVT share              2.02%, 25.56%     2.03%, 25.63%
Channels, bank utilization            9.97 to 10.02 um  9.97 to 10.02 um
Scan shift, functional state          pass              pass
====================================  ================  ================

Every bank port has positive slack in flat timing at both corners; the
smallest is +15.4 ps at SS into the inputs of bank 7, with the repair's
40 ps of input margin, and +20.5 ps at SS from its outputs. The arrivals
at the eight bank clock pins spread over 21.0 ps at SS, against 8.1 ps
in eco-12d and the 15 ps that the clock budget aims at: banks 0 to 3
at 380.1 to 392.0 ps, banks 4 to 7 at 396.4 to 401.2 ps. The
insertion and skew limits still hold, with 10 ps left to 595 ps.

5. Not run or open
==================

* Slew at FF on 11 loads of one net (above), static drop (4.80% and
  6.38% against 2%) and the DRC marker stand in ``signoff/pending``.
* The spread of the bank clock pins (21.0 ps) is over the clock budget's
  aim of about 15 ps; no limit fails on it.
* The restart of the repair stage after DRT-1231 routes the whole top
  again when it runs in the same session; it did not run in the third
  attempt, whose neighbour nets prevented the stop.

6. Run eco-13a: slew twins and V1 corner repair
===============================================

Run eco-13a takes top-route-13's routed database (after the route fix)
through the repair stage of commit 498976e and the swap and final stages,
in the same clone, and was signed off at commit 2f13596, whose pending
list no longer holds the slew and drc rows. The stage has two new steps:

* A buffer or inverter that still misses the slew limit at its largest
  size and flavour gets a twin, the same cell on the same input, placed
  among the half of the loads away from it. Two drivers were twinned:
  ``u_regs/net8936`` (45 of 90 loads) and ``u_map/net9761`` (16 of 33).
* ``flow/crag_tpf/cut_spacing.tcl`` lists every router V1 cut within
  23 nm, corner to corner, of a V1 that a cell's own layout draws, where
  both cuts have the 5 nm M2 end caps of V1.S.2. On eco-12d's final
  database it lists exactly sign-off's marker, and on top-route-13's
  exactly its marker (``clk_top_branch_21`` at 18.4 nm). The stage blocks
  each such cut with a V1 obstruction for its route, routes the net
  again with the changed nets, lists the cuts again after the route and
  after the trunk is attached again, and stops if one is left.

================================  ====================  ====================
Figure                            top-route-13          eco-13a
================================  ====================  ====================
Nets routed again, cells added    189, 44               198, 46
Router passes                     1457, 68, 15, 0       1367, 47, 14, 0
Listed V1 corner cuts after       1 (not yet listed)    0
Setup SS after repair, swap       -18.6, +5.5 ps        -21.3, +5.0 ps
(flow margins)                    (21 cells)            (17 cells)
Setup SS, sign-off                +12.0 ps              +12.0 ps
Hold FF, sign-off                 +6.3 ps               +6.3 ps
Slew over 320 ps                  11 pins at FF         none
================================  ====================  ====================

Sign-off's full run of eco-13a with ``--record`` ended SIGNOFF OPEN: 28
checks pass and only ir is open. Electrical passes (worst slew 290.6 ps
at SS, 269.8 ps at FF), drc passes on the same 375 windows, and setup
and hold are within 0.1 ps of top-route-13's. ``runs/signoff.csv`` holds
its figures. The ``--release`` run on the same databases, and the
project's checks, are in section 7.

7. eco-13a: release run and the project's checks
================================================

``signoff run signoff/crag_tpf.toml --release`` on eco-13a's databases,
in parallel with the ``--record`` run, ended SIGNOFF FAIL on ir alone,
with 29 checks passed, the record check among them; the bank's
``--release`` run ended SIGNOFF PASS.

The project's layout checks ran on eco-13a's final databases and
sign-off's parasitics: flat setup +4.7 ps at SS and +209.3 ps at FF, flat
hold +25.3 and +6.3 ps, skew 61.1 and 55.4 ps, insertion 585.0 and
449.8 ps (``make check-latency`` 585.0 ps), hold buffers 2.03%, SLVT
25.63%, channels and utilization as in top-route-13, and scan (all 68
chains shift, the longest 1,471 flops; in the functional mode scan data
changes no output and no flop or SRAM word), all passing.
``make handoff HANDOFF_RUN=eco-13a`` wrote every view from eco-13a's
final databases, with its manifest at commit 2f13596, and read each one
back (exit 0).
