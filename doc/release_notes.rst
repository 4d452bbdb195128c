.. --------------------------------------------------------------
.. release_notes.rst   Crag-TPF release notes
.. --------------------------------------------------------------

=============================
Crag-TPF release 1.2, notes
=============================

1. Release
==========

Release 1.2 of Crag-TPF is the implementation repository at the commit
whose README and these notes name it. Like releases 1.0 and 1.1 it is
made as not signed off: the bank ``crag_bank`` is signed off, and the top
``crag_tpf`` is laid out to GDS with the open items of section 4.

``signoff run signoff/crag_bank.toml --release`` ended SIGNOFF PASS on
the bank of run bank-route-7. The top's ``--release`` run on top-route-12
ended SIGNOFF FAIL on the open items of section 4 (slack, electrical, ir
and drc, with 26 checks passed), and its full sign-off run SIGNOFF OPEN,
every failing item being in ``signoff/pending``. The figures of
``runs/signoff.csv`` are top-route-12's, from its ``--record`` run.

The release is built from the repository alone, with the tools that the
README lists. ``make signoff`` rebuilds both levels to GDS and runs
sign-off and the project's checks, and ``make handoff`` writes the
hand-off views with their manifest. The figures below name the runs that
made them. The top's come from run top-route-12, the flow of commit
8125576 run from placement; synthesis and floorplan were equal to
top-route-11's.

Since release 1.1 every buffer on the top's long wires is an x12 or
larger, wires are split at 150 um after global route, the top's
registers hang from two clock taps with smaller gate and leaf groups,
and a route fix stage routes again the nets that the detailed router
leaves with violations. Clock insertion now holds at both corners,
the endpoints that miss setup at SS fell from 122 to 28 and the worst
from -136.7 to -57.7 ps, and slews over the limit from 9 to 1. The repair
stage on the routed database holds the clock trunk at its drawn width
and passes sign-off's routing check on top-route-10, but has not been
run on this top, so the delivered layout is the routed one.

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
top's from run top-route-12 (commit 8125576, from placement).

==================================  ==============  =========================
Figure                              Limit           Measured
==================================  ==============  =========================
Bank sign-off                       PASS            SIGNOFF PASS, also with
                                                    ``--release``
Bank setup SS, hold FF              0               +3.1 ps, +7.5 ps
Bank static drop                    1%              0.60%
Top setup SS                        0               -57.7 ps, 28 endpoints
Top setup TT, FF                    0               pass, pass
Top hold, functional mode           0               pass, FF +2.7 ps
Top hold, shift mode at FF          0               -1.2 ps
Top slew                            320 ps          1 pin over
Top static drop, VDD and VSS        2%              4.80%, 6.37%
Top routing, lvs, clocks, levels    pass            pass
Top drc                             no marker       1 of V1.S.2
Flat setup SS and FF                0               -97.3 ps, +179.8 ps
Flat hold SS and FF                 0               +25.3 ps, +4.3 ps
Flat skew SS and FF                 100 ps          51.4 ps, 50.4 ps
Clock insertion SS and FF           595 ps          575.3 ps, 440.9 ps
Hold buffers, SLVT                  10%, 35%        2.00%, 25.55%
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

- Setup at SS, -57.7 ps on 28 endpoints, 27 of them inputs of banks 6
  and 7, and one slew over the limit.
- Hold in the shift mode at FF, -1.2 ps from ``scan_in[1]``.
- Static drop at the top, 4.80% and 6.37% against 2%, after three
  attempts.
- One V1.S.2 marker of the DRC deck in the top's region, a rule that
  the detailed router does not model.
- Flat setup at SS (-97.3 ps), at the outputs of banks 5 to 7 and the
  inputs of bank 7.


5. Known weaknesses
===================

- The SRAM views are typical only. Every figure on an SRAM path rests on
  a derate of 1.52 late at SS and 0.71 early at FF, and is an estimate.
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
- The top's cell area grew by 11%, from 5,032 to 5,598 um2, with the
  x12 repeaters and the wires split at 150 um, most of it in the
  channels and bands.
- A top sign-off run without the bank's own run in its build folder
  analyses the drop without the banks' currents: top-route-10's first run
  read 0.78% and 1.28%, and the same grid reads 4.79% and 6.37% with them.
  Its levels check fails in that case, so such a run is never a pass.
- The bank views carry no slew limit on their inputs, so neither repair
  nor sign-off judges the slew at a bank pin.
