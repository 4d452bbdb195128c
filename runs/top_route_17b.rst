.. --------------------------------------------------------------
.. top_route_17b.rst   Swap stage judged at flat timing's reference
.. --------------------------------------------------------------

==========================================================================
Run top-route-17b: port paths judged at flat timing's reference as well
==========================================================================

Run top-route-17b runs the top's swap and final stages again on
top-route-17's repaired database (``5_6_eco.odb``, unchanged), with the
flow of commit bc81ec5: ``make crag_tpf-final`` in the same build
folder, which ran only the new flat reference stage, the swap stage and
the final stage, since every earlier stamp was unchanged. Bank-route-9's
layout and views stand. Sign-off ran with ``signoff run
signoff/crag_tpf.toml -j 8``, the project's checks with ``make -k`` on
sign-off's parasitics, and ``make handoff HANDOFF_RUN=top-route-17b``,
all at commit bc81ec5.

1. Cause
========

Flat timing of top-route-17 missed setup at SS by 1.1 ps on
``reg_addr[10]`` to ``u_regs/flush_select[4]``, which sign-off passed.
Both read the top's constraints, whose port budgets count from the
register that ``at_mean_arrival`` picks: the one nearest the mean clock
of the registers loaded. Sign-off at the top times each bank by its
view, so the mean is that of the top's own 5,886 registers (505.6 ps at
SS). Flat timing loads all 33,910 registers of both levels, and the
banks' registers lie later: their mean is 519.1 ps at SS and the
register nearest it is ``u_bank3/u_counters/drop_step[0][0]``
(391.8 ps against 380.3 ps at FF). Every input path therefore has
13.5 ps less setup in flat timing than at sign-off (11.5 ps at FF), and
every output path as much more. The 554.4 ps of that register in the
failing path's report is its late arrival with the 5% derate, not its
mean.

The swap stage judged port paths at sign-off's reference alone
(``port_offsets.tcl``, from top-route-16c), so it left this input path
at +12.4 ps, which flat timing read as -1.1 ps.

2. Change
=========

A stage before the swap, ``flow/crag_tpf/flat_reference.tcl``, links
the repaired top's netlist (written from ``5_6_eco.odb``) with the
bank's final netlist, reads the repair's extraction and the bank's final
one for all eight copies, reads the top's functional constraints, and
writes the register that ``at_mean_arrival`` chose with its clock
arrival, one sta session a corner. The swap stage reads it, checks that
the top's registers have the same mean clock there as in its own session
(within 2 ps), and judges every port path at the worse of sign-off's
and flat timing's reference. It also searches the paths from the inputs
and to the outputs apart, since the offsets can make them worse than the
paths ahead of them.

The flat reference stage (``5_6_flat_reference.txt``), 3 minutes a
corner:

::

   FLAT slow reference u_bank3/u_counters/drop_step[0][0]$_SDFF_PP0_/CLK 519.074 mean_all 519.074 registers 33910 mean_top 505.555 top_registers 5886
   FLAT fast reference u_bank0/u_lookup_queue/entry_payload[0][25]$_SDFFCE_PN0P_/CLK 391.784 mean_all 391.785 registers 33910 mean_top 380.279 top_registers 5886

The same session on top-route-17's sign-off netlists and parasitics
named the same registers at the same arrivals (519.074 and 391.784 ps),
the register that flat timing of top-route-17 counted from.

The swap stage:

::

   [INFO FLW-0906] Port budgets at slow: sign-off counts from g_landing[1].u_landing/g_entry[4].tenant_q[0]$_DFF_P_/CLK, -2.5 ps from this session's u_map/g_history[10].newer_q[11]$_DFF_P_/CLK.
   [INFO FLW-0907] Port budgets at slow: flat timing counts from u_bank3/u_counters/drop_step[0][0]$_SDFF_PP0_/CLK, 11.0 ps from this session's u_map/g_history[10].newer_q[11]$_DFF_P_/CLK (top registers' mean 505.6 ps there, 505.6 ps here).
   [INFO FLW-0906] Port budgets at fast: sign-off counts from g_landing[0].u_landing/g_entry[2].addr_q[24]$_DFF_P_/CLK, -2.3 ps from this session's u_map/g_history[10].newer_q[11]$_DFF_P_/CLK.
   [INFO FLW-0907] Port budgets at fast: flat timing counts from u_bank0/u_lookup_queue/entry_payload[0][25]$_SDFFCE_PN0P_/CLK, 9.2 ps from this session's u_map/g_history[10].newer_q[11]$_DFF_P_/CLK (top registers' mean 380.3 ps there, 380.3 ps here).
   [INFO FLW-0962] Swap round 1: 15 paths within 5 ps, 49 cells swapped, 13 swaps undone for hold.
   ECO swapped    setup     6.5 ps (TNS       0.0,    0 ends)  hold FF    1.2 ps (TNS     0.0)  hold SS   28.5 ps     0 hold ends  slew   0  cap   0

The second round found no path under the 5 ps margin at either
reference. The 49 swaps hold top-route-17's 34 and 15 more, among them
``u_regs/flush_select[4]``, ``[0]``, ``[12]`` and ``[13]``,
``u_accuracy/useful_pending[2]`` and six hold buffers, five of them on the
``reg_addr`` decode (``5_7_swap.rpt``). The address decode's last
AO32 (``u_regs/_3562_``) kept its flavour, since its swap took hold
through it from 10.9 to 6.4 ps. The stage took 18 minutes, most of it in
the hold searches. No wire and no cell place changed, so the placement,
routing and clock tree are top-route-17's.

3. Sign-off
===========

The run took 39.9 minutes:

::

   PASS  slack        36 of 36 items passed, 87 s
   PASS  electrical   13 of 13 items passed, 86 s
   PASS  clocks       10 of 10 items passed, 654 s
   OPEN  ir           0 of 2 items passed, 869 s
   PASS  drc          3 of 3 items passed, 2382 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN crag_tpf (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

==========================  =======================================  ==========
Item                        Worst                                    Slack
==========================  =======================================  ==========
setup/func/SS               ``u_bank7/cfg_rdata[8]`` to                +8.3 ps
                            ``u_regs/bank_read_q[8]``
setup/func/TT, FF           ``reg_addr[7]`` to                       +150.6 ps,
                            ``u_regs/flush_select[11]``              +213.2 ps
hold/func/SS, TT, FF        scan paths between landing-buffer flops  +28.5,
                                                                     +16.5,
                                                                     +7.4 ps
output setup, SS            ``pf_addr[16]``                          +176.9 ps
output hold, FF             ``pf_addr[33]``                          +52.9 ps
==========================  =======================================  ==========

A second drc draw, ``signoff run signoff/crag_tpf.toml --only drc
--seed 1 -j 6`` at commit 3071127, passed in 37.2 minutes (375 windows,
``PASS  drc  3 of 3 items passed``).

The first register-port path at SS is ``reg_req`` to
``u_regs/request_addr[6]``, +22.9 ps. Slew 300.1 ps at SS, clock-pin
slew 54.2 ps at TT, port registers within 18.3 ps of their mean, power
406.3 mW at TT, cell area 5,600.3 um2, drop 4.82% on VDD (33.7 mV at
``u_bank2``) and 6.41% on VSS (44.8 mV at ``u_bank7``), the open item
of ``signoff/pending``.

4. Project checks
=================

``make -k -j 3`` of the checks that read the final databases while
sign-off ran, then ``make -k -j 4`` of those that read its parasitics:

==================================  ==============================  ======
Check                               Figure                          Result
==================================  ==============================  ======
Reset, X from reset                 962 cycles, 0 unknown           pass
Scan, bank and top                  8 and 68 chains shift           pass
Scan data in the functional mode    0 output or state mismatches    pass
Hold buffers                        4.30% of 37,835.8 um2           pass
SLVT share                          24.97% of 271,709 cells         pass
Bank utilization, channels          53.98%; 9.97 to 10.02 um        pass
Clock insertion (check-latency)     583.3 ps at SS                  pass
Bank clock pins                     5.0 ps SS, 5.3 ps FF            pass
SRAM check derates                  SS, TT and FF as specified      pass
Mutant proofs                       every proof DONE (PASS)         pass
Flat setup SS                       +5.6 ps                         pass
Flat setup FF                       +203.9 ps                       pass
Flat hold SS, FF                    +28.5 ps, +7.0 ps               pass
Flat clock skew SS, FF              57.7 ps, 57.0 ps                pass
Flat clock insertion SS, FF         583.5 ps, 448.4 ps              pass
==================================  ==============================  ======

Both makes ended with status 0. Flat setup at SS, the five worst
endpoints:

::

   u_regs/bank_read_q[8]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1438.27 1432.65    5.62 (MET)
   u_regs/bank_read_q[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1439.16 1428.71   10.45 (MET)
   u_regs/request_addr[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1418.93 1407.75   11.18 (MET)
   u_regs/flush_select[8]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1416.09 1403.67   12.42 (MET)
   u_bank7/cfg_wdata_q[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1453.90 1440.78   13.12 (MET)

``u_regs/flush_select[4]`` is not among them. Flat hold at FF is least
at the index SRAMs' address inputs in the banks (+7.0 ps at
``u_bank6/g_way[1].u_index/u_ram/addr_in[2]``). The clock tables of
flat timing (LATENCY lines, every partition at SS and FF) equal
top-route-17's to the tenth of a picosecond.

5. Hand-off
===========

``make handoff HANDOFF_RUN=top-route-17b`` wrote the 18 views from the
final databases and read each back (GDS, views, netlists with both
modes' SDCs: PASS); the manifest names commit bc81ec5 with a clean
tree. Both top SDCs carry the clock pin note "clk needs a driver of at
least the strength of BUFx8_ASAP7_75t_SL".

6. Before and after
===================

==========================  ======================  ======================
Figure                      top-route-17            top-route-17b
==========================  ======================  ======================
Cells swapped to SLVT       34                      49
Top setup SS                +8.3 ps                 +8.3 ps
Top setup TT, FF            +144.7, +212.5 ps       +150.6, +213.2 ps
Top hold SS, FF             +28.5, +7.4 ps          +28.5, +7.4 ps
Slew, worst                 300.1 ps                300.1 ps
Port registers from mean    18.3 ps                 18.3 ps
Static drop VDD, VSS        4.82%, 6.41%            4.82%, 6.41%
Power at TT                 406.3 mW                406.3 mW
Flat setup SS, FF           **-1.1**, +203.1 ps     +5.6, +203.9 ps
Flat hold SS, FF            +28.5, +7.0 ps          +28.5, +7.0 ps
Flat clock skew SS, FF      57.7, 57.0 ps           57.7, 57.0 ps
Clock insertion SS, FF      583.5, 448.4 ps         583.5, 448.4 ps
Hold buffers, SLVT share    4.30%, 24.97%           4.30%, 24.97%
Top sign-off                OPEN (ir)               OPEN (ir)
Project checks              flat setup SS fails     all pass
==========================  ======================  ======================

7. Not run
==========

``signoff run --release`` on the top (it would fail on ir alone), drc
draws beyond a second one, the bank's sign-off again (bank-route-9's
stands, on the same bank GDS), and a clean ``make signoff`` from an
empty build folder at this commit; the top's placement does not
reproduce from a clean build (run record top-route-16, section 10).

8. Flat timing from the top's registers
=======================================

Flat timing counts the top's port budgets from the register nearest
the mean of both levels' registers (section 1), so before commit 946ef57
it judged output setup and input hold only from that later reference,
where they read 13.5 ps better at SS than the budgets given to the slice.
Its ``port_budgets`` verdict now reads every top port path again from
the top register nearest the top's own mean. ``make check-flat-timing``
at commit 946ef57 on top-route-17b's sign-off parasitics:

::

   PORTREF flat u_bank3/u_counters/drop_step[0][0]$_SDFF_PP0_/CLK 519.1 ps, top u_accuracy/product_select[4]$_DFF_P_/CLK 505.6 ps (top registers' mean 505.6 ps)
   PORTREF setup 24.7 ps at the top's reference (11.2 ps at the SDC's), reg_req to u_regs/request_addr[6]$_DFFE_PP_/D
   PORTREF hold 91.0 ps at the top's reference (104.5 ps at the SDC's), reg_addr[4] to u_regs/flush_select[13]$_SDFFE_PN0P_/D
   CHECK port_budgets           pass  top port paths meet their budgets from u_accuracy/product_select[4]$_DFF_P_/CLK too, -13.5 ps from the SDC's reference

   PORTREF flat u_bank0/u_lookup_queue/entry_payload[0][25]$_SDFFCE_PN0P_/CLK 391.8 ps, top g_landing[0].u_landing/g_entry[2].addr_q[24]$_DFF_P_/CLK 380.3 ps (top registers' mean 380.3 ps)
   PORTREF setup 215.4 ps at the top's reference (203.9 ps at the SDC's), reg_addr[7] to u_regs/flush_select[11]$_SDFFE_PN0P_/D
   PORTREF hold 26.8 ps at the top's reference (38.3 ps at the SDC's), reg_addr[4] to u_regs/request_addr[4]$_DFFE_PP_/D
   CHECK port_budgets           pass  top port paths meet their budgets from g_landing[0].u_landing/g_entry[2].addr_q[24]$_DFF_P_/CLK too, -11.5 ps from the SDC's reference

The top registers named are those that sign-off's SDC chose at SS and
FF. Every other verdict and figure of the run equals section 4's.
``make check-flat-timing-port-case`` raises the output budget of
``pf_addr[16]`` until its path has 5 ps left from the SDC's reference:

::

   case: pf_addr[16] output budget 400 ps raised by 183.6 ps
   CHECK setup                  pass  WNS 5.0 ps, TNS 0.0 ps
   CHECK port_budgets           FAIL  setup -8.5 ps on u_output_reset_sync/u_stage2/QN to pf_addr[16]
