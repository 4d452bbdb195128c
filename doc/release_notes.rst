.. --------------------------------------------------------------
.. release_notes.rst   Crag-TPF release notes
.. --------------------------------------------------------------

=============================
Crag-TPF release 1.3, notes
=============================

1. Release
==========

Release 1.3 of Crag-TPF is the implementation repository at the commit
whose README and these notes name it. Like releases 1.0 to 1.2 it is
made as not signed off: the bank ``crag_bank`` is signed off, and the top
``crag_tpf`` is laid out to GDS with the open items of section 4.

``signoff run signoff/crag_bank.toml --release`` ended SIGNOFF PASS on
the bank of run bank-route-7. On the top of run eco-12d, the full
sign-off run (with ``--record``) ended SIGNOFF OPEN, with 26 checks
passed and slack, ir and drc open, each in ``signoff/pending``, and the ``--release``
run SIGNOFF FAIL on the same three checks, with 27 checks passed, the
record check among them. The figures of ``runs/signoff.csv`` are eco-12d's.

The release is built from the repository alone, with the tools that the
README lists. ``make signoff`` rebuilds both levels to GDS and runs
sign-off and the project's checks, and ``make handoff`` writes the
hand-off views with their manifest. The figures below name the runs that
made them. The top's come from run eco-12d: the routed database of
top-route-12 (the flow of commit 8125576 from placement) through the
repair stage on the routed database of commit a2dade6 and the final
stage. A clean build runs every stage of that commit, from synthesis on,
and has not been run at it.

Since release 1.2 the repair stage on the routed database is a stage of
the flow, and the bank's Liberty views are timed on its final SPEF. The
views of the earlier releases came from a session whose timer did not
use its own extraction: they read the bank's clock tree at 62 to 90 ps
and its clock to ``cfg_rdata[4]`` at 177 ps, where the bank's SPEF gives
113 to 175 ps and 270 ps, so the top's sign-off timed every bank output
about 85 ps early. With the corrected views top-route-12 reads -99.0 ps
at SS (not -57.7), and the repair brings it to -58.2 ps on the register
read return alone, while flat timing, which never read the views, goes
from -97.3 to -57.7 ps. Hold in the shift mode and the last slew are
closed.

2. Delivered
============

The delivery is listed below.

==============================  =================================================
Item                            Where
==============================  =================================================
RTL of both levels              ``rtl/`` (frozen at commit 6e8e1c1)
Reference model and testbench   ``tb/``
Specification, interface        ``doc/specification.rst``, ``doc/interface.rst``
Integration notes               ``doc/integration.rst`` with its pin tables
Design review                   ``doc/design_review.rst``
Constraints of both modes       ``constraints/``
Flow, floorplan, grid, clock    ``flow/``
Sign-off configuration          ``signoff/``, open items in ``signoff/pending``
Project checks and proofs       ``scripts/``, ``formal/``, ``tests/cases/``
Run records                     ``runs/``
Hand-off views                  ``make handoff``, built, not committed
==============================  =================================================

3. Figures
==========

The main figures of the release are listed below. The bank's come from
run bank-route-7 (commit 0179a22, its GDS renamed by commit e97be71), the
top's from run eco-12d.

==================================  ==============  =========================
Figure                              Limit           Measured
==================================  ==============  =========================
Bank sign-off                       PASS            SIGNOFF PASS, also with
                                                    ``--release``
Bank setup SS, hold FF              0               +3.1 ps, +7.5 ps
Bank static drop                    1%              0.60%
Top setup SS                        0               -58.2 ps, 10 endpoints
Top setup TT, FF                    0               pass, pass
Top hold, both modes                0               pass, FF +7.3 ps
Top slew                            320 ps          pass
Top static drop, VDD and VSS        2%              4.80%, 6.38%
Top routing, lvs, clocks, levels    pass            pass
Top drc                             no marker       1 of V1.S.2
Flat setup SS and FF                0               -57.7 ps, +189.3 ps
Flat hold SS and FF                 0               +25.3 ps, +7.3 ps
Flat skew SS and FF                 100 ps          51.6 ps, 50.6 ps
Clock insertion SS and FF           595 ps          575.4 ps, 441.0 ps
Hold buffers, SLVT                  10%, 35%        2.02%, 25.56%
Scan chains                         68              68 shift, no effect in
                                                    the functional mode
Workload                            1000 per kcyc   1000 misses, 1000
                                                    prefetches
Miss to first prefetch              12 cycles       11 cycles
Mutants caught, control draw        14 of 20        18 of 20, the other two
                                                    proved unobservable
==================================  ==============  =========================


4. Open items
=============

The items below stand open in ``signoff/pending`` with their figures and
causes.

- Setup at SS, -58.2 ps on 10 endpoints, all on the register read
  return from ``cfg_rdata`` of banks 5 to 7 into ``u_regs/reg_rdata_q``:
  one cycle over up to 970 um and the eight-way OR. A register stage on
  the read return is an RTL change, not yet made.
- Static drop at the top, 4.80% and 6.38% against 2%, after three
  attempts.
- One V1.S.2 marker of the DRC deck in the top's region, between the
  router's cut at a clock gate's CLK pin and a cut of the cell's own
  obstruction, a rule that the detailed router does not model.
- Flat setup at SS (-57.7 ps), on the same read return paths.
- ``make check-latency`` reads 595.9 ps against 595 ps: it adds the
  top's arrival at each bank pin, now with the view's 14.0 fF of pin
  load, to the bank's own insertion of 204.3 ps with its pin driven by a
  BUFx4. Flat timing of the same registers reads 575.4 ps.


5. Known weaknesses
===================

- The SRAM views are typical only. Every figure on an SRAM path rests on
  a derate of 1.52 late at SS and 0.71 early at FF, and is an estimate.
- The bank's views hold scalar setup and hold arcs taken at a sharp
  transition at the pin and a clock to output taken with an ideal clock
  transition. The top's repair keeps 30 ps more setup margin at the bank
  inputs for that; flat timing judges both levels together.
- The kit's extraction rules hold one width for each layer, so the
  0.16 um clock trunk is extracted at minimum-width resistance. Sign-off
  and the flow see it that way; the drawn wire is five times as wide.
- The static drop is analysed with each bank's power at the mid-line of
  its supply straps, on a bump grid of 120 um for each rail that the
  slice's bump map has not confirmed. No dynamic drop, electromigration
  beyond the static currents, crosstalk or on-chip variation beyond the
  flat 5% derates is analysed.
- The detailed router reads an existing wire at its layer's default
  width and ignores its non-default rule. The repair stage therefore holds
  the 0.16 um clock trunk as special wiring while it routes; a later
  version of the router that behaves otherwise stops the stage (FLW-984).
- The repair stage times a buffered bank output's long net with a lumped
  load until it is routed again, and read -19.1 ps where the extracted
  result read -58.2 ps; its check on the extracted result is the figure
  that counts. Its restart after DRT-1231 and its route fix rounds have
  not yet been exercised by a run.
- The top's figures come from a run that took top-route-12's routed
  database through the repair stage of a later commit. A clean build at
  that commit places and routes with the corrected bank views and the
  scan inputs' hold margin from the start, and its figures will differ.
- A top sign-off run without the bank's own run in its build folder
  analyses the drop without the banks' currents: top-route-10's first run
  read 0.78% and 1.28%, and the same grid reads 4.79% and 6.37% with them.
  Its levels check fails in that case, so such a run is never a pass.
- The bank views carry no slew limit on their inputs, so neither repair
  nor sign-off judges the slew at a bank pin.
