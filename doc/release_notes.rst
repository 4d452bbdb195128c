.. --------------------------------------------------------------
.. release_notes.rst   Crag-TPF release notes
.. --------------------------------------------------------------

=============================
Crag-TPF release 1.6, notes
=============================

1. Release
==========

Release 1.6 of Crag-TPF is the implementation repository at the commit
whose README and these notes name it. Like releases 1.0 to 1.5 it is
made as not signed off: the bank ``crag_bank`` is signed off, and the top
``crag_tpf`` is laid out to GDS with the open item of section 4.

Since release 1.5 the repair stage balances the eight bank clock pins
again after routing, by the threshold flavour of the H-tree's quarter and
half buffers, and ``make check-pin-spread`` judges their spread at SS
and FF against the specification's 15 ps. The pins now lie within 5.0 ps at SS
and 13.9 ps at FF, where release 1.5 had 21.0 and 19.3 ps.

The figures come from run eco-15, ``make signoff`` at commit ac24936 (the
clone took commit 6ed6360, which adds the new check and its bad-input
case, while the repair stage ran) in the clone and build folder of run
top-route-14, the clean build of release 1.5. Only the stages whose
inputs changed ran again: the repair, swap and final stages of the top,
both sign-off runs and the project's checks. Run top-route-15, ``make
signoff`` in a fresh clone with an empty build folder at commit 6ed6360,
rebuilt both levels from synthesis and reproduced eco-15 exactly (equal
final netlists and GDS geometry at both levels, the same figures). The
bank ended SIGNOFF PASS.
The top ended SIGNOFF OPEN, with 29 checks passed, the record check among
them, and only ir open, in ``signoff/pending``. The project's checks
passed on the same databases.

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
run bank-route-7, rebuilt equal in top-route-13 and top-route-14, the
top's from run eco-15.

==================================  ==============  =========================
Figure                              Limit           Measured
==================================  ==============  =========================
Bank sign-off                       PASS            SIGNOFF PASS, also with
                                                    ``--release``
Bank setup SS, hold FF              0               +3.1 ps, +7.5 ps
Bank static drop                    1%              0.60%
Top setup SS, TT, FF                0               +11.1, +144, +213 ps
Top hold, both modes, FF            0               +6.3 ps
Top slew                            320 ps          pass
Top static drop, VDD and VSS        2%              4.80%, 6.38%
Top routing, lvs, clocks, levels    pass            pass
Top drc                             no marker       pass (375 windows)
Flat setup SS and FF                0               +6.3 ps, +209.0 ps
Flat hold SS and FF                 0               +25.3 ps, +6.3 ps
Flat skew SS and FF                 100 ps          51.9 ps, 53.1 ps
Clock insertion SS and FF           595 ps          585.2 ps, 450.0 ps
Bank clock pins SS, FF              15 ps           5.0 ps, 13.9 ps
Hold buffers, SLVT                  10%, 35%        2.03%, 25.63%
Scan chains                         68              68 shift, no effect in
                                                    the functional mode
Workload                            1000 per kcyc   1000 misses, 1000
                                                    prefetches
Miss to first prefetch              12 cycles       11 cycles
Mutants caught, top control draw    70%             19 of 20
==================================  ==============  =========================

4. Open items
=============

The item below stands open in ``signoff/pending`` with its figure and
cause.

- Static drop at the top, 4.80% and 6.38% against 2%, after three
  attempts. Sign-off feeds each bank's 70.6 mA at the mid-line of its M5
  straps, 60 um from both rows of the 120 um bump grid that the
  integration notes assume. The vertical metal on that path, the M9 mesh
  at the deck's widest straps and the bank's own M5 straps, alone drops
  2.4%. M7 straps over the banks, in a what-if on the routed top, took
  the drop to 4.21% and 5.74% at a quarter of the layer's tracks, and
  about 2.1% and 3.1% would remain with unlimited vertical metal, so the
  share needs a change to the bump grid (integration notes, section
  Power).

5. Known weaknesses
===================

- The SRAM views are typical only. Every figure on an SRAM path rests on
  a derate of 1.52 late at SS and 0.71 early at FF, and is an estimate.
- The bank's views hold scalar setup and hold arcs taken at a sharp
  transition at the pin and a clock to output taken with an ideal clock
  transition. The top's repair keeps 40 ps more setup margin at the bank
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
  load until it is routed again, and the nets that it routes again can
  come out slower than its session read (top-route-13: +5.2 ps in the
  session, -18.6 ps extracted); the swap stage repairs that residue by
  threshold swaps alone. Its restart after DRT-1231, in the same session,
  routes the whole top again (second attempt of top-route-13's repair),
  so the stage now routes the nets beside its new cells from the start.
- The V1 corner spacing of two capped cuts (V1.S.2) is not in the
  technology LEF, so the router does not see it; the repair stage lists
  and repairs such cuts at cells' own V1s over the whole die.
- Sign-off's drc samples 375 of the die's 1,872 windows, favouring the
  most wired. A second draw (``--seed 1``) passed on eco-15's GDS, and
  two (``--seed 1`` and ``2``) on eco-13a's; the draws overlap. ``--release`` was not run on eco-15 (eco-13a's ended
  SIGNOFF FAIL on ir alone).
- The bank clock pins are balanced after routing by threshold flavour
  alone, in steps of about 9 ps at SS and 3 ps at FF (LVT against SLVT).
  The spread at FF (13.9 ps) is what the route's coupling leaves, close
  to the 15 ps of the specification.
- The top's mutant 105 (a sweep step that ignores its issue count in one
  bank) survives the bench: its only effect at the ports is a one-cycle
  delay of prefetches near the end of a flush, which the specification
  allows, so no test or output-equivalence proof can retire it.
- A top sign-off run without the bank's own run in its build folder
  analyses the drop without the banks' currents: top-route-10's first run
  read 0.78% and 1.28%, and the same grid reads 4.79% and 6.37% with them.
  Its levels check fails in that case, so such a run is never a pass.
- The bank views carry no slew limit on their inputs, so neither repair
  nor sign-off judges the slew at a bank pin.
