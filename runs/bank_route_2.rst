.. --------------------------------------------------------------
.. bank_route_2.rst   Bank grid, clock tree and scan ports
.. --------------------------------------------------------------

=====================================
Run bank-route-5: grid, tree and scan
=====================================

The bank of run bank-route-4 failed its supply grid, setup at SS, clock
slew at TT and the buffers on its scan ports, and its clock tree was
slower than planned. Run bank-route-5 changed the grid, the tree and the
scan stitch, set a setup margin, and kept the floorplan and RTL.

1. Supply grid
==============

The SRAM macro grid drew its own M5 straps over each SRAM, with vias to
the SRAM's M4 supply stripes. The cell grid stopped its M5 straps at the
SRAM halos, so the macro grid's straps joined nothing else. A scratch
session ran pdngen on the tapped floorplan and then check_power_grid on
each net:

============================================  ================================
Grid                                          check_power_grid
============================================  ================================
Cell grid and SRAM macro grid (bank-route-4)  PSM-0069, over 1,000 cut off
Cell grid only                                PSM-0069, the six SRAMs cut off
Cell grid with an M4-to-M5 rule in it         PDN-0112, no M4 shapes in it
Cell grid, macro grid with only the rule      the eight scan tie cells only
============================================  ================================

The last is the grid now. The cell grid's M5 straps run on over the
SRAMs, which block only M1 to M4, and the macro grid holds only the
M4-to-M5 connection. The eight tie cells stand at the core's corner
before placement and are removed by the scan stitch.

2. Clock tree
=============

The routed tree of bank-route-4 reached the registers 208 to 321 ps after
the pin at SS. Read with the extracted SPEF, a register's clock passed a
delay buffer, the register tree's own root and five levels, each an LVT
buffer of 28 to 38 ps. The latest leaf drove 13 flops and the clock pins
of two index ways, 55.8 fF, with a slew of 102 ps at SS, which was also
the TT slew fault at ``u_match``.

Tree trials on the placed database of bank-route-4 (tree, SRAM clocks,
legalization, placement parasitics at SS, registers only):

=========================================  ======  ======  ======
Buffers                                    early   late    mean
=========================================  ======  ======  ======
LVT x4 to x12, as in bank-route-4          266.6   305.9   283.2
SLVT x4 to x12                             232.3   264.7   246.1
SLVT x4 to x12, delay-buffer derate 0      232.3   264.7   246.1
SLVT x4 to x16, x16 root                   219.8   243.5   229.1
SLVT x8 to x16, clusters of 20 in 30 um    219.9   251.8   230.9
SLVT x4 to x16, no insertion delay         164.1   310.1   256.6
=========================================  ======  ======  ======

The fourth was taken. The free registers still pass three buffers below
the root that match them to the clock gates' deeper branches, so a
further cut needs the gates' branches shortened.

Each SRAM clock pin now gets a buffer of its own beside it, a copy of the
nearest register leaf buffer on the free clock, fed from that leaf's
input net. The SRAM is clocked at the registers' level and no register
leaf carries an SRAM pin.

3. Scan ports and setup margin
==============================

The RTL leaves the scan inputs unread and ties the scan outputs low, so
the flow's port buffering skipped them, and the stitch wired the chains
to the ports. The stitch now adds a BUFx2 at each scan input that has no
port buffer and one behind each scan output's AND gate. The scan trace
follows up to 64 buffers (the top's scan inputs reach far banks through
repeaters) and accepts the chain on either input of the output gate,
since timing repair swapped the inputs of ``scan_out_0_gate``. The bad
case of the scan shift check now walks past the port buffer and still
fails only chain 5.

Setup read 27 ps worse routed than at global route in bank-route-4, so the
setup margin of repair is 25 ps. The flow SDC leaves ``scan_en`` free, so
its worst path at global route (-12.3 ps) was the scan output
``scan_out[0]`` against the functional output budget, a path that has no
data in functional mode and runs at 100 MHz in shift mode.

4. Figures
==========

Flow figures are the flow's own. Clock figures come from ``make
check-latency-bank`` with sign-off's SS parasitics, the rest from
``signoff run signoff/crag_bank.toml`` and the project's checks on the
final database.

==============================  ================  ================
Figure                          bank-route-4      bank-route-5
==============================  ================  ================
Global route overflow           0                 0
Setup WNS at global route       +0.1 ps           -12.3 ps (scan_out[0])
Router violations               0                 0
Setup slack, SS, func           -27.1 ps          +7.6 ps
Hold slack, worst corner        passes            +6.2 ps
Register clock from pin, SS     207.7 to 321.0    169.4 to 230.0 ps
Mean register clock, SS         262.3 ps          215.1 ps
Clock tree buffers              not read          252
Hold buffers                    3.73%             2.82% of cell area
SLVT share                      24.2%             25.8% of cells
Utilization                     54.1%             53.9%
Cell area                       4,053.3 um2       4,007.6 um2
``signoff``                     OPEN, 20 passed   PASS, 27 passed
==============================  ================  ================

The first sign-off of bank-route-5 passed grid, macros, lvs, ir, slack,
clocks and electrical, and failed each of them only on its now empty
pending row. The rows were removed and the run repeated with
``--record``.

::

    SIGNOFF PASS crag_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The DRC deck ran on its sampled windows only, as the command draws them,
and found no marker outside the rules that stock blocks also break. LVS
on ASAP7 traces metal and vias to the cells' pins, with no device
extraction, and the SRAMs are black boxes taken as their LEF pins. The
SRAM paths are timed by typical-only views with the corner derates of the
SDC, so their slack is an estimate.

The bank's pins were placed again by this run, so signal pins of the
abstract moved by up to a few tracks along the north edge (``cfg_addr[0]``
from 82.272 to 82.368 um). The top must be placed and routed against the
new views.
