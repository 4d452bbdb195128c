.. --------------------------------------------------------------
.. top_route_9.rst   Bank flights and H-tree legs: closure runs
.. --------------------------------------------------------------

=======================================================
Runs top-route-9 to -11: bank flights and H-tree legs
=======================================================

Run top-route-8 left setup at SS of -0.211 ns on 342 endpoints, all on
the wires between the top's region and banks 4 to 7, 152 slews over the
limit on the same wires, hold at FF of -13.7 ps from ``miss_addr[39]``,
and clock insertion of 631.7 ps against 595 ps. These runs take the
flights and the H-tree at their causes. The bank is unchanged
(bank-route-7).

1. Causes
=========

The worst path of top-route-8 at SS ran from ``u_dispatch`` through four
repeaters of BUFx5 and BUFx6f, about 125 um apart, and then 392 um of M6
without a repeater into ``u_bank7``, with a slew of 1.0 ns at the pin:

===========================  ============  ============  ============
Net into u_bank7             R ohm         C fF          Delay ps
===========================  ============  ============  ============
Estimate after global route  4,986         72.9          160.3
Extracted                    5,405         100.7         273.3
===========================  ============  ============  ============

A fit of the extracted R and C of all 653 nets over 200 um against
their routed length by layer (``make crag_tpf-long-nets``) gave 13.1
ohm/um and 0.199 fF/um on M6, where the platform's estimate takes 11.9
and 0.176. The nets that ran mostly on M6 had a median C of 0.208 fF/um
and a 90th percentile of 0.238, and a median extracted delay 1.47 times
the estimate. Global route's repair had therefore seen -31 ps where
sign-off read -211 ps, and had no slew to repair.

The H-tree's legs of 250 to 330 um, one buffer each, took 43 to 68 ps
of extracted wire delay at SS (``clk_return`` 68.2 ps over 327 um,
``clk_trunk`` 67.7 ps over 324 um), and at FF they reached their
buffers with slews of 150 to 220 ps.

The flow's hold repair at FF read +0.9 ps on ``miss_addr[39]`` where
sign-off read -13.7 ps. The input budgets count from the register
nearest the mean clock, which the flow picks with both corners loaded
and sign-off at each corner alone, and the two picked different
registers.

2. Changes
==========

* Every H-tree leg is about 125 um: repeaters at the middle of the trunk,
  the feed and both branch legs, the return buffer beside quarter buffer
  0, and a repeater at the east edge of the top's region before the tap
  (specification, section Clock).
* After global route the layer estimate takes the fitted M4, M6 and M7
  values (``flow/crag_tpf/parasitics.tcl``).
* Repair margins of 15 ps in setup and 15% in slew and capacitance.
* Repair after global route splits every wire over 200 um
  (top-route-11).
* The flow's SDC repairs the data inputs' hold against an arrival 20 ps
  earlier than the budget.
* A repair stage on the routed database (``make crag_tpf-eco``), which
  the final stage does not read yet (section 6).

3. Run top-route-9 (stopped in global route)
============================================

Top-route-9 also placed with the fitted M6 values and repaired hold to
25 ps. The placement then drew 220 of the 307 port buffers more than
20 um from their pins (137 in top-route-8): ``input90``, the buffer of
``reg_addr[4]``, stood 78 um below its pin, and the register port paths
read -208 ps after the tree. The 25 ps margin took in every scan path,
and the tree stage inserted 7,046 hold buffers, 9.6% of the top's cell
area. The run was stopped in global route. Placement keeps the
platform's estimate, the fitted values start at global route, and hold
is repaired to 10 ps.

4. Run top-route-10
===================

Commit 0ed5374, from synthesis, with the bank's views of bank-route-7.

==============================  ================  ================
Stage                           top-route-8       top-route-10
==============================  ================  ================
Slew repairs after placement    not read          26 buffers
Setup after the tree (flow)     met               met
Hold buffers after the tree     1,999             48
Slew repairs after global route not read          983 buffers
Setup after global route        -30.9 ps          -63.3 ps (flow)
Hold buffers after global route 1,223             1,554
==============================  ================  ================

After global route the flights to ``u_bank7`` read -86 ps at SS in a
session of our own with the fitted estimate. Sized up by hand in a
trial, the 91 weaker drivers of long nets gave -70.6 ps: with x12 to
x24 SLVT repeaters a stage of about 125 um still takes 78 to 130 ps,
because the buses carry 0.20 to 0.25 fF/um.

The detailed router left no violation after 6 passes (28 minutes). In
sign-off, setup at SS came to -0.200 ns on 184 endpoints, all into
banks 4 to 7, against -0.211 ns on 342 in top-route-8. The worst net ran
about 430 um from its last repeater into ``u_bank7/lookup_valid`` and
took 436 ps at SS (extracted 5,308 ohm and 108.8 fF over 431 um).
Repair after global route had not split it, because the bank views
carry no slew limit on their inputs and the driver's own slew was
within its limit.

=====================================  =================  =================
Sign-off                               top-route-8        top-route-10
=====================================  =================  =================
Setup SS, endpoints                    -0.211 ns, 342     -0.200 ns, 184
Setup TT, endpoints                    -0.057 ns          -0.034 ns, 3
Hold FF                                -13.7 ps           +1.1 ps
Slew over 320 ps at SS                 152 pins           27 pins
Clocks (port registers, clock slew)    pass               pass
DRC V1.S.2 markers (sampled windows)   2                  2
Flat setup SS / FF                     -310.0 / -20.7 ps  -295.2 / -43.4 ps
Flat hold SS / FF                      +25.3 / -30.6 ps   +24.4 / +1.1 ps
Flat skew SS / FF                      63.9 / 60.2 ps     57.2 / 50.0 ps
Insertion SS / FF                      631.7 / 507.1 ps   599.7 / 459.6 ps
Hold buffers, SLVT share               2.13%, 24.68%      2.19%, 24.75%
=====================================  =================  =================

The repeaters at the middle of the H-tree's legs took the bank
registers from 489.1 to 610.8 ps down to 463.9 to 584.1 ps at SS, and
the top's registers from 509.2 to 631.7 ps down to 464.8 to 599.7 ps.
The latest register, ``g_landing[4].u_landing/g_entry[5].addr_q[7]``,
is still 4.7 ps over the insertion limit. The V1.S.2 markers moved to
(36.24, 130.51) and (9.35, 109.79) um, again in the top's region; the
router does not model the rule.

5. Trial: wide spacing on the bank wires
========================================

Twice the M6 and M7 spacing on every net whose pins span more than
100 um (2,626 nets at the tree stage) would halve the buses' coupling,
as the clock trunk's 0.10 fF/um shows. Global route stopped at once with
GRT-0228 (horizontal edge usage 3,434 against 3,300), so the rule was
dropped.

6. Run eco-10: repair on the routed database
============================================

``make crag_tpf-eco`` extracts the routed top, repairs setup by sizing
alone (a buffer that repair put into a flight extracted at 386 ps of slew
in a trial on top-route-8), sizes drivers up for slew, adds hold buffers
off the far-bank flights, routes only the nets that changed, extracts the
result again and stops if a figure got worse or the router left a
violation. On top-route-10's routed database (commit ed12a07, four
threads):

=============================  =================  =================
Figure, own sessions           Routed             Repaired
=============================  =================  =================
Setup SS, endpoints            -200.0 ps, 181     -57.2 ps, 19
Hold FF                        -13.0 ps           +7.5 ps
Slew over the limit            27                 26
Nets changed                                      329, 92 cells added
Router passes                                     7,013, 257, 159, 0
=============================  =================  =================

Sign-off of the repaired top read setup at SS -57.2 ps on 20 endpoints,
TT +56.2 ps and hold +7.5 ps at FF, 26 slews over the limit, and flat
setup -151.1 ps at SS and +47.0 ps at FF. Its routing check failed with
133 spacing markers (130 of them Metal_Spacing on M6) between rerouted
nets and the 0.16 um clock trunk, for example ``cfg_rdata[100]`` beside
``clk_branch_mid_1`` at (748.656, 163.504) um, which the repair's own
router had not reported. The bank pins' spread grew from 9.8 to 19.0 ps
and the latest register from 599.7 to 605.2 ps, because the router moved
the trunk. The final stage therefore reads the routed database, and the
repair stays a trial (``flow/flow.mk``, section Top repair after
routing). A sign-off run of the top without the bank's own run in its
build folder read a drop of 0.78% and 1.28%, without the banks' currents;
its levels check failed, and the drop with the bank's run is 4.79% and
6.37%.

7. Run top-route-11: long wires split after global route
========================================================

The bank views carry no slew limit on their inputs, so repair left the
last wire into a far bank unbuffered. Top-route-11 starts from
top-route-10's tree and splits every wire longer than 200 um in the
repair after global route (``flow/crag_tpf/route.tcl``, commit 2301740).
Repair inserted 1,564 buffers on 992 nets (983 on 661 in top-route-10)
and ended at -53.3 ps in the flow's estimate (-63.3 ps). The detailed
router left no violation.

=====================================  =================  =================
Sign-off                               top-route-10       top-route-11
=====================================  =================  =================
Setup SS, endpoints                    -0.200 ns, 184     -136.7 ps, 122
Setup TT                               -34.5 ps, 3        +69.8 ps
Hold FF                                +1.1 ps            +0.5 ps
Slew over 320 ps at SS                 27 pins            9 pins
Routing, lvs, clocks, levels           pass               pass
Static drop VDD / VSS                  4.79% / 6.37%      4.79% / 6.37%
DRC V1.S.2 markers                     2                  2 (the same)
Cell area                              4,859.9 um2        5,031.8 um2
Flat setup SS / FF                     -295.2 / -43.4 ps  -195.1 / +144.0 ps
Flat hold SS / FF                      +24.4 / +1.1 ps    +24.3 / +0.5 ps
Flat skew SS / FF                      57.2 / 50.0 ps     62.9 / 55.8 ps
Insertion SS / FF                      599.7 / 459.6 ps   606.5 / 466.0 ps
=====================================  =================  =================

Of the 122 endpoints that miss at SS, 71 are inputs of ``u_bank6`` and
``u_bank7``; the rest are top registers fed from the far banks or from
the register port. The latest register of the top moved 6.8 ps later with
the new routing around the tree's leaves. The record in
``runs/signoff.csv`` stays top-route-10's, from its ``--record`` run.

8. make signoff from an empty build folder
==========================================

A fresh clone at commit ef3d991 built the bank with ``make
crag_bank-final`` from an empty build folder, and its DEF is equal to
bank-route-7's. ``make signoff`` at commit 0ed5374 then found the bank up
to date (its inputs are the same in both commits), built the top and ran
both sign-offs and the project's checks. The top's DEF equals that of
top-route-10 made in a build folder of its own, and its sign-off gave the
figures of section 4 with the levels check passing. The bank's run ended
SIGNOFF PASS. The top's run ended SIGNOFF FAIL on its open items and on
the record check, whose recorded cell area and power came from
top-route-8's run (power there without the banks). A second run of the
top's sign-off with ``--record`` on the same build ended SIGNOFF OPEN
(25 passed; ir, drc, slack and electrical open) and wrote the figures of
``runs/signoff.csv``.

The project's checks in that run found two faults of the ``signoff``
target, both fixed in ``Makefile`` since: the latency checks stopped
because an empty build folder has no list of each level's Liberty files
(now made with the layouts), and the checks were called without
sign-off's SPEF, so the top's latency check estimated its wires with the
platform's clock RC and read 1,104.1 ps. With sign-off's SS extraction
it read 139.4 to 204.3 ps for the bank's tree and 599.7 ps for the top's
latest register, which fails the insertion limit as the flat check does.
The other checks passed but flat setup and insertion: reset, scan shift
and scan in the functional mode, hold buffers 2.19%, SLVT 24.75%,
channels and bank utilization, and the mutant proofs.
