.. --------------------------------------------------------------
.. release_notes.rst   Crag-TPF release notes
.. --------------------------------------------------------------

=============================
Crag-TPF release 1.1, notes
=============================

1. Release
==========

Release 1.1 of Crag-TPF is the implementation repository at the commit
whose README and these notes name it. Like release 1.0 it is made as not
signed off: the bank ``crag_bank`` is signed off, and the top
``crag_tpf`` is laid out to GDS with the open items of section 4.

``signoff run signoff/crag_bank.toml --release`` ended SIGNOFF PASS on
the bank of run bank-route-7. The top's ``--release`` run was not made;
it would end on the open items of section 4.

The release is built from the repository alone, with the tools that the
README lists. ``make signoff`` rebuilds both levels to GDS and runs
sign-off and the project's checks, and ``make handoff`` writes the
hand-off views with their manifest. The figures below name the runs that
made them. The top's come from run top-route-11, the flow of commit
2301740 run from the tree stage of run top-route-10. One ``make signoff``
from an empty build folder at commit 0ed5374 rebuilt the bank with a
layout equal to run bank-route-7's and the top equal to run top-route-10.

Since release 1.0 the top has had its H-tree legs shortened to about
125 um, its wire estimate after global route fitted to the extracted
buses, its inputs' hold repaired with the margin that sign-off's
reference register needs, and a repair stage on the routed database.
Hold now passes at every corner and setup at TT and FF, and the
endpoints that miss setup at SS fell from 342 to 122. The repair stage,
run on its own as ``make crag_tpf-eco``, took top-route-10's setup at SS
to -57.2 ps on 20 endpoints, but broke the wire spacing at the clock
trunk, so the delivered layout is the routed one.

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
top's from run top-route-11 (commit 2301740, from the tree stage of
top-route-10).

==================================  ==============  =========================
Figure                              Limit           Measured
==================================  ==============  =========================
Bank sign-off                       PASS            SIGNOFF PASS, also with
                                                    ``--release``
Bank setup SS, hold FF              0               +3.1 ps, +7.5 ps
Bank static drop                    1%              0.60%
Top setup SS                        0               -136.7 ps, 122 endpoints
Top setup TT, FF                    0               pass, pass
Top hold, every corner              0               pass, FF +0.5 ps
Top slew                            320 ps          9 pins over
Top static drop, VDD and VSS        2%              4.79%, 6.37%
Top routing, lvs, clocks, levels    pass            pass
Top drc                             no marker       2 of V1.S.2
Flat setup SS and FF                0               -195.1 ps, +144.0 ps
Flat hold SS and FF                 0               +24.3 ps, +0.5 ps
Flat skew SS and FF                 100 ps          62.9 ps, 55.8 ps
Clock insertion SS and FF           595 ps          606.5 ps, 466.0 ps
Hold buffers, SLVT                  10%, 35%        2.18%, 24.77%
Scan chains                         68              68 shift, no effect in
                                                    the functional mode
Workload                            1000 per kcyc   1000 misses, 1000
                                                    prefetches
Miss to first prefetch              12 cycles       11 cycles
==================================  ==============  =========================


4. Open items
=============

The items below stand open in ``signoff/pending`` with their figures and
causes.

- Setup at SS, -136.7 ps on 122 endpoints, 71 of them inputs of banks 6
  and 7, and 9 slews over the limit. The repair stage reached -57.2 ps at
  SS on top-route-10 (run eco-10) but broke the wire spacing at the clock
  trunk.
- Static drop at the top, 4.79% and 6.37% against 2%, after three
  attempts.
- Two V1.S.2 markers of the DRC deck in the top's region, a rule that
  the detailed router does not model.
- Flat setup at SS (-195.1 ps), and clock insertion at SS (606.5 ps
  against 595 ps).

Four mutants of the bank's control set survive without a proof. The
three survivors of the full sets are proved equivalent.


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
- The repair stage's detailed route left no violation of its own, but
  sign-off's routing check found 133 spacing markers between its rerouted
  nets and the 0.16 um clock trunk. Until that is understood the stage is
  a trial, and the final stage reads the routed database.
- A top sign-off run without the bank's own run in its build folder
  analyses the drop without the banks' currents: top-route-10's first run
  read 0.78% and 1.28%, and the same grid reads 4.79% and 6.37% with them.
  Its levels check fails in that case, so such a run is never a pass.
- The bank views carry no slew limit on their inputs, so neither repair
  nor sign-off judges the slew at a bank pin.
