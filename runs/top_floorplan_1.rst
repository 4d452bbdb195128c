.. --------------------------------------------------------------
.. top_floorplan_1.rst   First top floorplan from the bank abstract
.. --------------------------------------------------------------

====================================
Run top-floorplan-1: top floorplan
====================================

The top of commit b22db50 was synthesized against the LEF and timing
model written from the placed bank (``make crag_tpf-floorplan``), and its
floorplan, pins and power grid were built. Placement of the top was not
run.

1. What failed first
====================

The macro step refused the bank row twice:

::

    [ERROR MPL-0006] Found macro that does not fit in the core.
    Name: u_bank0

The row was first laid from the die edge, so ``u_bank7`` ended 1.08 um
past the core. With that fixed, the macro placer's default halo of 10 um
still put every bank outside the core. The row now ends flush with the
core's east edge, and the top's macro halo is 1 um.

2. Outline
==========

With the bank die of 114.264 x 161.460 um, a 4 um margin above and below
the row, eight banks and seven channels of 10 um, the die is 1,016.820 x
169.460 um (6.00:1). The top's own region at the west end is 31.6 um
wide. The table gives the top's synthesis.

==========================  ==============
Count                       synthesis
==========================  ==============
Cells                       22,758
Cells without buffers       20,781
Flops                       5,870
Clock gates                 112
SLVT share                  24.1%
Cell area                   3,482.4 um2
Cell area with scan         3,910.1 um2
==========================  ==============

Note that 3,910 um2 of cells does not fit the west region (about 5,400 um2
of rows) at a routable density, so the top's logic will spill into the
first channels until the region is widened or the top shrinks.

3. Checks
=========

``signoff run ... --early`` on the top's synthesized netlist passed lock,
sdc, constrained and exceptions with the ``[[timing.port]]`` entries
proposed for ``signoff/crag_tpf.toml`` (SIGNOFF PARTIAL). The top's power
grid (M1/M2 rails, M5 straps, M8/M9 mesh, M5-to-M8 stacks onto the banks)
was built without a pdngen warning; its connectivity was not checked.
