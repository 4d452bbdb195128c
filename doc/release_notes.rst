.. --------------------------------------------------------------
.. release_notes.rst   Crag-TPF release notes
.. --------------------------------------------------------------

=============================
Crag-TPF release 1.7, notes
=============================

1. Release
==========

Release 1.7 of Crag-TPF is the implementation repository at the commit
whose README and these notes name it. Like releases 1.0 to 1.6 it is
made as not signed off: the bank ``crag_bank`` is signed off, and the top
``crag_tpf`` is laid out to GDS with the open item of section 4.

Since release 1.6:

- The bank constraints derate the SRAMs' setup and hold checks as they
  derate the SRAMs' delays: setup 100 ps and hold 75 ps at SS, 55 ps at
  TT and FF, where the typical 50 ps was taken at every corner before
  (specification, section Clocks and modes). Flat timing takes the same
  table and states what it used, and ``make check-sram-derate`` judges
  the constraints at every corner in CI and fails on constraints
  without the check derate. Both levels were laid out again under it.
- The top's hand-off SDCs ask for a clock driver of at least the
  strength of BUFx8_ASAP7_75t_SL, as the integration notes do (section
  Clock); release 1.6's said "at most".
- The top's repair stage routes in sessions of its own and starts a new
  session after a DRT-1231; the swap stage keeps hold and judges port
  paths at the reference registers of sign-off and of flat timing.
- Flat timing reads the top's port paths from the top's own registers
  as well as from the mean of both levels' registers, and fails where
  either misses (``port_budgets``).

The bank is run bank-route-9: ``make signoff`` at commit d6f27d8 with
the bank's swap stage of commit 0c62eca run on its routed database. It
ends SIGNOFF PASS, also with ``--release``. The top is run
top-route-17b: the top of run top-route-17 (``make crag_tpf-cts`` and
``make crag_tpf-final`` from synthesis at commit 523571d, on
bank-route-9's views) with its flat reference, swap and final stages run
again at commit bc81ec5. It ends SIGNOFF OPEN with 29 checks passed,
the record check among them, and only ir open, in ``signoff/pending``.
The project's checks all passed on the same databases, and ``make
handoff HANDOFF_RUN=top-route-17b`` wrote and read back every view.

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

The main figures of the release are listed below, the bank's from run
bank-route-9 and the top's from run top-route-17b, with the SRAM checks
derated.

==================================  ==============  =========================
Figure                              Limit           Measured
==================================  ==============  =========================
Bank sign-off                       PASS            SIGNOFF PASS, also with
                                                    ``--release``
Bank setup SS, hold FF              0               +16.6 ps, +6.6 ps
Bank static drop                    1%              0.61%, 0.72%
Top setup SS, TT, FF                0               +8.3, +150.6, +213.2 ps
Top hold, both modes, FF            0               +7.4 ps
Top slew                            320 ps          pass, 300.1 ps
Top static drop, VDD and VSS        2%              4.82%, 6.41%
Top routing, lvs, clocks, levels    pass            pass
Top drc                             no marker       pass (375 windows)
Flat setup SS and FF                0               +5.6 ps, +203.9 ps
Flat hold SS and FF                 0               +28.5 ps, +7.0 ps
Flat port paths, top's reference    0               setup +24.7 ps SS,
                                                    hold +26.8 ps FF
Flat skew SS and FF                 100 ps          57.7 ps, 57.0 ps
Clock insertion SS and FF           595 ps          583.5 ps, 448.4 ps
Bank clock pins SS, FF              15 ps           5.0 ps, 5.3 ps
Hold buffers, SLVT                  10%, 35%        4.30%, 24.97%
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

- Static drop at the top, 4.82% and 6.41% against 2% (top-route-17b),
  after three attempts. Sign-off feeds each bank's 70.6 mA at the mid-line of its M5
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
  a derate of the delays (1.52 late at SS, 0.71 early at FF) and of the
  setup and hold checks (2.0 and 1.5 at SS, 1.1 at TT and FF), and is
  an estimate.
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
  most wired. A second draw (``--seed 1``) passed on top-route-17b's
  GDS, as on eco-15's, and two (``--seed 1`` and ``2``) on eco-13a's;
  the draws overlap. ``--release`` was not run
  on the top of top-route-17b (eco-13a's ended SIGNOFF FAIL on ir
  alone).
- The bank clock pins are balanced after routing by threshold flavour
  alone, in steps of about 9 ps at SS and 3 ps at FF (LVT against SLVT).
  In top-route-17b they lie within 5.0 ps at SS and 5.3 ps at FF as
  routed; in eco-15 the route's coupling left 13.9 ps at FF after the
  balance, close to the 15 ps of the specification.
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
- Top-route-17b's smallest margins are hold at FF: +7.4 ps at sign-off,
  on scan paths between landing-buffer flops, and +7.0 ps in flat
  timing, at the index SRAMs' address inputs in the banks.
- A rebuild of the top's placement at commit 9f9a451 gave a global
  placement other than top-route-16's from the same synthesis and
  floorplan, and the cause was not found, so a clean ``make signoff``
  may not reproduce top-route-17b's layout (top-route-15 did reproduce
  eco-15's). The top's swap stage takes 10 to 18 minutes a round, most
  of it in its hold searches.
