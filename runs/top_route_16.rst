.. --------------------------------------------------------------
.. top_route_16.rst   SRAM checks derated, both levels rebuilt
.. --------------------------------------------------------------

=====================================================================
Runs bank-route-8, bank-route-9 and top-route-16: SRAM checks derated
=====================================================================

The SRAM views are typical only, and the bank constraints scaled their
delays by corner with ``set_timing_derate -cell_delay``. That option
scales delay arcs alone, so the setup and hold checks at the SRAM inputs
kept the typical 50 ps at every corner, in sign-off and in flat timing.
One flop driving ``ce_in`` of a fakeram_256x128, with the kit's SS
library, read a library setup time of 50.0 ps with and without the
delay derate, and 76.0 ps with ``-late 1.52 -cell_check`` added.

1. Change to the constraints
============================

The bank's ``ports.sdc`` now derates the SRAM checks as well, by the
check ratios of the flop whose clock to output sets the delay derate
(DFFHQNx1_ASAP7_75t_R at the sharpest entry of its tables): setup 2.0
times typical at SS (20.6 against 10.2 ps) and hold 1.5 times (16.6
against 11.1 ps), and 10% at TT and FF, where the flop's own ratios lie
below 1.1. The SRAM inputs are therefore timed with 100 ps of setup and
75 ps of hold at SS and 55 ps of each at TT and FF. The flow loads SS and
FF in one session, which holds one set of derates, so it takes the SS
delays, the SS setup check and the FF hold check. Flat timing takes both
tables from the bank's constraints and states the SRAM setup and hold
that it used. ``make check-sram-derate`` judges the constraints at each
corner against the specification's figures, in CI on the placed bank,
and fails on the constraints as they stood:

::

   CHECK sram_check  FAIL  SS: setup off the specification's 2.0 times at 8 of 8 pins,
     first fakeram_256x64 addr_in 50.0 ps, 1.00 times the library's 50.0 ps; ...

2. Bank runs
============

Run bank-route-8 is ``make crag_bank-final`` with the new constraints,
from synthesis in an empty build folder (commit e187c7b). Placed with
an ideal clock, the worst SRAM input was the training path into the
index write data (``wd_in[39]``, +38.4 ps at SS), and the edge-5 path
into the history enables had +133.9 ps. The routed bank met setup at
SS by +16.0 ps, but its sign-off failed the clock-pin slew:

::

   fail slew/func/TT: 62.788 ps (at most 60), u_counters/quota[0][23]$_SDFFCE_PN0P_/CLK; 6 of 3497 pins over

One leaf of 35 quota registers over 28.2 um took 62.8 ps at its far
pins, where its driver's output had 21.6 ps and most leaves of 40
registers read 36 to 52 ps. Sign-off also read the flow's 12 ps hold
margin as 3.8 ps at FF, on scan paths, which leaves nothing for the few
ps that flat timing reads worse inside a bank. The tree's leaves now
drive at most 30 registers, and the bank's hold margin is 18 ps.

Run bank-route-9 is the bank of ``make signoff`` at commit d6f27d8,
with those two changes, from placement (synthesis and floorplan equal
bank-route-8's). The tree has 17 gates with 85 leaves, 59 free leaves,
20 branches and 10 spines, and hold repair inserted 2,142 buffers after
the tree (755 with the 12 ps margin). Sign-off then failed setup:

::

   fail setup/func/SS: -0.005626 ns (at least 0), u_update/candidate_addr[39]$_SDFF_PP0_/QN
     to u_filter/entry_addr[1][74]$_SDFFCE_PN0P_/D; 18 of 7583 endpoints miss, by 0.03434 ns in all

Global route had read these paths within the repair's 25 ps margin.
The bank now has a swap stage after the detailed route
(``flow/crag_bank/swap.tcl``): on the routed bank's extraction, every
data cell of a register-to-register path within 10 ps at SS takes its
SLVT flavour, with no wire changed, and paths from or to a port are left
alone, so that the views that the top reads stay as they are. On
bank-route-9 it moved 92 cells in one round, and the bank's LEF and its
three Liberty views came out byte for byte as before the swap, so the
top's run went on with them.

3. The top
==========

Run top-route-16 built the top from synthesis on bank-route-9's views,
at commit d6f27d8. The stages up to the repair behaved as in
top-route-15: global route ended without overflow at +15.0 ps with the
flow's margins, and the detailed route and the route fix left no
violation. The repair stage's clock balance found the bank pins within
10.0 ps at SS and 9.5 ps at FF as built and changed no cell. Its
repairs then took the stage's setup with its margins from -48.0 to
+2.7 ps and hold at FF from -4.2 to +1.1 ps, with 289 nets changed, 134
cells added and 13 resized, and 402 nets beside them were routed again.

The route did not close:

::

   [ERROR DRT-1231] Pin g_landing\[3\].u_landing/g_entry\[1\].addr_q\[35\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0996] ECO route: DRT-1231 on g_landing\[4\].u_landing/g_entry\[3\].addr_q\[4\]$_DFF_P_/SI,
     g_landing\[3\].u_landing/g_entry\[1\].addr_q\[35\]$_DFF_P_/SI; their nets are routed again.
   [INFO FLW-0989] ECO route fix round 1: 62 nets, 102 violations before, 102 after.

The first route reached 123 violations in its second pass before the
router stopped on the two scan inputs. The restart in the same session
routed the whole top again (15,627 violations in its first pass) and
stayed at 102 from its fifth pass on (shorts, metal spacing, end-of-line
keep-outs and cut spacing, spread over the top's region). The two flops
stand beside hold buffers that the stage added on their scan paths:
``hold16997`` abuts ``g_entry[3].addr_q[4]`` 0.054 um away in the same
row, and ``hold16983`` lies in the row above ``g_entry[1].addr_q[35]``.
The stage's neighbour rule had already cleared the nets of the first
flop, so the pin itself lost its access points beside the new cell,
not only its old via.

The repair stage now keeps a site clear on each side of its new and
resized cells when it legalizes them (``set_placement_padding``, 139 of
the 147 cells found by name). Run again on the same routed top
(top-route-16b, stopped by hand after its first route), the stage made
the same repairs, routed 354 nets beside its cells, and its first route
passed ``g_entry[3].addr_q[4]``, but stopped again in its second pass:

::

   [INFO DRT-0199]   Number of violations = 136.
   [ERROR DRT-1231] Pin g_landing\[3\].u_landing/g_entry\[1\].addr_q\[35\]$_DFF_P_/SI does not have access point

That flop has no new cell in its row; the nearest, ``hold16983``, is
three rows above. Its access is lost to the stage's new wires, not to a
cell, so padding cannot mend it. The restart of the route in the same
session, which routes the whole top again, remains the fault to remove:
the route after a DRT-1231 belongs in a session of its own, on the
written database, with only the named nets cleared.

4. Before and after
===================

The table compares the bank of release 1.6 with bank-route-9, each in
its own sign-off.

================================  ==================  ==================
Figure                            bank-route-7        bank-route-9
================================  ==================  ==================
SRAM setup and hold at SS         50 and 50 ps        100 and 75 ps
SRAM setup and hold at FF         50 and 50 ps        55 and 55 ps
Setup SS                          +3.1 ps             +16.6 ps
Hold FF                           +7.5 ps             +6.6 ps
Clock-pin slew, worst             under 60 ps         43.5 ps
Bank tree at 80 ps, early-late    121.6-183.4 ps      114.6-190.9 ps
Cell area                         3,901.3 um2         4,029.4 um2
Hold buffers                      not read            4.37% of cell area
SLVT share                        not read            24.66%
Static drop VDD, VSS              0.55%, 0.60%        0.61%, 0.72%
Power at TT (workload)            49.44 mW            49.69 mW
Sign-off                          PASS                PASS, also
                                                      ``--release``
================================  ==================  ==================

5. Hand-off SDC
===============

The top's hand-off SDC stated the clock pin's driver as "at most drive
8", against the specification's budget, which asks for at least that
strength. ``flow/handoff/sdc.tcl`` now writes "needs a driver of at least
the strength of BUFx8_ASAP7_75t_SL". The hand-off views were not built
again, because the top has no new final database.

6. Flat timing before the repair
================================

Flat timing (``make check-flat-timing``) ran on the routed top before
its repair (``5_5_fix.odb``, netlist written from it, with the repair
stage's own extraction) and bank-route-9's sign-off netlist and SPEF.
It stands in for nothing in sign-off, but it shows the SRAM checks
applied across both levels and the state that the repair stage starts
from.

==========================  ==============================  ==============
Check                       SS                              FF
==========================  ==============================  ==============
SRAM setup, hold            100.0, 75.0 ps (pass)           55.0, 55.0 ps
                                                            (pass)
Setup                       -40.3 ps (to u_bank7's          +196.1 ps
                            cfg_wdata_q[3], a top flight)
Hold                        +24.7 ps                        +4.1 ps
Clock skew                  64.8 ps                         61.7 ps
Clock insertion             583.2 ps                        448.3 ps
==========================  ==============================  ==============

``make check-flat-timing-sram-case``, the same run at SS with the SRAM
check derates set back to 1.0, fails as it should:

::

   CHECK sram_check             FAIL  u_bank0/g_row[0].u_history/u_ram/ce_in: setup 50.0 ps, 1.00 times
     the library's 50.0 ps (specified 2.0), hold 50.0 ps, 1.00 times the library's 50.0 ps
     (specified 1.5), setup off

7. Not run in top-route-16 and 16b
==================================

The top's sign-off, the project's checks on a repaired top and the
hand-off did not run under the present constraints in those runs,
because the top's repair stage stopped. ``check-sram-derate-case``
fails as it should, in CI.

8. Top-route-16c: the repair stage's route in sessions of its own
=================================================================

The repair stage now ends its own session once the database to route
is written (``eco.tcl``, ``5_6_eco_placed.odb`` and a state file), and
``eco_route.tcl`` routes it in a new session. After a DRT-1231 that
session adds the pins that its log names to ``5_6_eco_access.txt`` and
stops; the flow starts another from the same database, whose first step
takes those pins' nets off (commit 5376a5c). Run on top-route-16's
routed top with ``make crag_tpf-final``, the repair made the same edits
as in top-route-16b, and:

::

   [INFO DRT-0199]   Number of violations = 3144.
   [INFO DRT-0199]   Number of violations = 136.
   [ERROR DRT-1231] Pin g_landing\[3\].u_landing/g_entry\[1\].addr_q\[35\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0996] ECO route: DRT-1231 on g_landing\[3\].u_landing/g_entry\[1\].addr_q\[35\]$_DFF_P_/SI; a new session routes their nets from 5_6_eco_placed.odb.
   ...
   [INFO FLW-0913] ECO route, restart 1: the nets of g_landing\[3\].u_landing/g_entry\[1\].addr_q\[35\]$_DFF_P_/SI are routed again.
   [INFO DRT-0199]   Number of violations = 3140.
   [INFO DRT-0199]   Number of violations = 135.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0945] V1 corner spacing: 85015 wire cuts, 0 within 23 nm of a capped V1, 0 more without both end caps.

The new session's passes followed the first session's (3,140 against
3,144 after the first pass), so the restart no longer routes the whole
top again. The stage's own report (``5_6_eco.rpt``, extraction of each
database, flow constraints with the stage's margins):

::

   ECO routed     setup   -48.0 ps (TNS    -850.0,   49 ends)  hold FF   -4.2 ps (TNS    -8.2)  hold SS   24.7 ps
   ECO repaired   setup   -14.1 ps (TNS     -60.8,    8 ends)  hold FF    6.3 ps (TNS     0.0)  hold SS   28.3 ps
   ECO changed    646 nets (17 on the far flights), 134 cells added, 13 resized
   ECO route      pass 0 3140, pass 1 135, pass 2 57, pass 3 1, pass 4 1, pass 5 0; 0 left, 39.7 minutes
   ECO access     1 passes stopped by DRT-1231 in 1 sessions; nets of g_landing\[3\]...addr_q\[35\]$_DFF_P_/SI routed again
   [INFO FLW-0978] ECO: no figure worse than on the routed database.

The swap stage then stopped: its 69 swaps for 17 paths took hold at FF
from +6.3 to -8.0 ps (FLW-965). It now undoes a swap that leaves the
worst hold through the cell below the repair stage's 8 ps margin and
below what it was, and reads its closing figures from a full timing
update (the incremental one read -1,280.0 ps with no failing endpoint).
Run again (commit 6de81ee):

::

   [INFO FLW-0962] Swap round 1: 17 paths within 5 ps, 59 cells swapped, 10 swaps undone for hold.
   ECO swapped    setup     5.2 ps (TNS       0.0,    0 ends)  hold FF    6.3 ps (TNS     0.0)  hold SS   26.8 ps

9. Sign-off of top-route-16c
============================

``signoff run signoff/crag_tpf.toml`` on that top, with bank-route-9's
sign-off in place, took 36.7 minutes on 8 jobs:

::

   FAIL  slack        35 of 36 items passed, 93 s
           fail setup/func/SS: -0.008326 ns (at least 0), reg_addr[9] to u_regs/flush_select[13]$_SDFFE_PN0P_/D; 14 of 13387 endpoints miss, by 0.04242 ns in all
   OPEN  ir           0 of 2 items passed, 851 s
           fail drop/VDD: 4.8194 % (at most 2), 33.7 mV at u_bank2 (358.164, 86.639)
           fail drop/VSS: 6.407 % (at most 2), 44.8 mV at u_bank7 (980.628, 86.633)
   PASS  drc          3 of 3 items passed, 2198 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: -0.008326, recorded as 0.01198 (within 0.02)
   SIGNOFF FAIL crag_tpf (not signed off): 27 passed; failed: slack, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: lvs, routing, clocks, electrical, power
(406.28 mW), equiv, gatesim, bench, mutants, levels and goals. Hold
passed at every corner (+26.8 ps SS, +15.2 ps TT, +6.9 ps FF), and setup
at TT and FF (+131.4 and +203.3 ps). The 14 failing endpoints are
register-port paths, from ``reg_addr`` and ``reg_req`` into ``u_regs``
(flush selects and request write data), at -8.3 to -4.9 ps. The swap
stage had read them at +5.2 ps or better. The difference is the port
budgets' reference: ``at_mean_arrival`` picks the register nearest the
mean clock, in the flow's two-corner sessions the one nearest it at both
corners, and in sign-off's one-corner sessions the one nearest at that
corner alone (here ``u_map/g_history[15].older_q[17]``, clocked at
535.4 ps at SS). The path's capture register, on the top's own tree,
is clocked 74 ps before it, and three hold buffers lie on the path
(``hold16898``, ``hold11882`` and ``hold11904``), whose swaps the stage
had undone for hold.

The swap stage now judges paths at sign-off's slack (commit 9f9a451,
``flow/crag_tpf/port_offsets.tcl``): it measures, at each corner, the
clock arrival of the register that sign-off would choose against the
one that the session chose, and corrects the slack of each path from
an input port or to an output port by it, for the setup paths it swaps
on and for the hold that it keeps. The repair stage's own sizing and
hold repair still time the ports as the flow does; the flow's 20 ps of
input hold margin (``flow.sdc``) covers the hold side.

10. The build folder's routed top lost
======================================

Before the swap stage could run again on this top, the build folder's
top results from synthesis to the final database were removed: a rerun
of the flow's own steps through the clock tree, outside the stage
rules, overwrote the top's placed and clock-tree databases, and
rebuilding those stages with ``make crag_tpf-cts`` clears every later
stage, as that rule does. The rebuilt placement is not top-route-16's
(``3_3_place_gp.odb`` of another size, the same synthesis and
floorplan); the cause was not found. Top-route-16c's layout therefore
exists only as this record and its sign-off folder. The top is built
again from that placement in run top-route-17 (``runs/top_route_17.rst``).
