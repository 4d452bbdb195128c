.. --------------------------------------------------------------
.. top_route_1.rst   Top from placement to a routed database
.. --------------------------------------------------------------

==============================================
Runs top-place-2 to top-route-2: the routed top
==============================================

The top of commit c14660b stopped in detailed route, and its H-tree
reached the bank pins at 428 ps at SS. These runs took it to a routed
database against the views of the signed-off bank (bank-route-5). Each
ran the flow's stages through ORFS directly, with the bank's views copied
aside, so that the bank could be rebuilt at the same time.

1. Detailed route at the bank pins
==================================

Both nets that stopped the router (DRT-0255) ended on ``u_bank1/clk`` and
``u_bank2/rst_n``. The top of top-grt-1 read a bank abstract written from
the bank's tree stage, in which ``clk`` and ``rst_n`` lay 16 nm off the M5
tracks (12 nm plus a multiple of 48 nm): the fault that the bank itself
met in bank-route-1 to bank-route-3. The views of the routed bank have
every signal pin on a track, so no change to the top was needed for it.

2. Rows in the bands
====================

With no rows in the 5.5 um bands above and below the row (top-place-2),
the global placer spread the repeaters of the bank wires over the banks.
Repair then inserted 29,779 buffers (``RSZ-0038 Inserted 29779 buffers in
3931 nets``) and detailed placement did not end in 12 minutes; the run was
stopped. Rows and the core grid now keep 2 um from the banks, and the rest
of each band holds rows.

3. Supply stacks over the banks
===============================

Each crossing of a top M8 strap (1.6 um wide) with a bank M5 strap holds a
via stack from M5 to M8. With full cut arrays its M6 pad was 1.57 um tall,
so over every bank a row of pads every 16 um took about 20 M6 tracks at
each strap, every 5.4 um. Global route of top-grt-2 overflowed about
2,600 gcells at round 10 and 24 after 50 rounds (51 minutes), every row
of pads among them. Its repair after global route walked 31,116 nets at
about 1,000 nets in 5 to 10 minutes and was stopped. Top-grt-3 skipped
that repair, and the stage still failed with 12 overflows, because the
flow's last incremental route does not allow congestion (GRT-0116).

A scratch session ran the top's grid on the floorplan of top-grt-2 and
measured the V6 stacks over the banks:

==============================  =========  ================
Bank connection                 V6 vias    Mean height
==============================  =========  ================
Full cut array                  2,231      1.574 um
Two rows of cuts (-max_rows 2)  2,279      0.288 um
==============================  =========  ================

With two rows, top-grt-4 overflowed 412 gcells at round 10 and 19 at
round 30, nearly all where the bank wires leave the west region above
``u_bank0``. It was stopped once top-route-2 had routed without overflow.

4. Wire estimate
================

Top-grt-4 still placed with the platform's signal estimate of 32 ohm/um.
The banks block M1 to M5, so every top net that crosses a bank runs on M6
(12 ohm/um) or M7. Repair strung repeaters about 180 um apart with slews
of 220 to 320 ps on the config read path from ``u_bank7/cfg_rdata`` and
inserted 1,004 buffers, and setup at placement read -201.9 ps. Top-route-2
estimates signal wire at M6's RC from placement on:

===============================  ==============  ==============
Figure                           top-grt-4       top-route-2
===============================  ==============  ==============
Buffers from repair_design       1,004           24
Setup after placement, SS        -201.9 ps       +75.6 ps
Setup after the tree, SS         -206 ps         no violation
Hold buffers after the tree      3,148           3,648
Overflow at round 10             412             0 (first pass)
===============================  ==============  ==============

Global route then gave the long wires their real layers, and repair left
-243.9 ps (TNS -15.8 ns) at SS, worst from ``u_accuracy/throttle[2]`` to
``u_bank7/throttle[2]``: the last repeater drives 208 ps of wire with a
slew of 627 ps into the bank pin, which shows the wire on a lower layer
than the estimate took.

5. Clock
========

The H-tree has eleven SLVT x16 buffers, its trunk in the highest gap
between the stack rows (y = 166.46 um) and its root at the east edge of
the top's region. Top-route-2 ran with an x12 driver on ``clk`` in its
SDC. Sign-off's port table gives every pin a BUFx2, which CI's early
sign-off enforced, so the committed SDC keeps the BUFx2 and a rebuild
differs from this run by that driver (about 35 ps more to every sink at
SS, by the tree-stage estimate).

==========================  ==============  ==============  ==============
Arrival at SS               top-grt-1       top-grt-2       top-route-2
==========================  ==============  ==============  ==============
Bank pins, tree stage       427.3-429.3     379.2-381.1     333.6-335.6
Top registers, tree stage   649.7 mean      618.1 mean      578.0 mean
Top registers, skew         23.1            22.5            26.9
==========================  ==============  ==============  ==============

The tree-stage figures use placement parasitics. At global route the
register ``u_accuracy/throttle[2]`` was clocked at 628 ps: the return wire
to the tap, which the tree builder moves among the top's registers, costs
82 ps, and three buffers below the tap (78 ps) only match the free
registers to the clock gates' branches.

6. Project checks on the global-route database
==============================================

The project's checks ran on the global-route database of top-route-2
with the signed-off bank. Hold buffers are 3.40% of the cell area
(36,919 um2 with the banks), SLVT 24.6% of 266,960 cells, the seven
channels 9.97 to 10.02 um, and bank utilization 53.9%. The scan trace
found all 68 chains with every one of 5,866 scan flops on a chain. The
latency table gave 86.5 to 291.8 ps for the top's registers with no
SPEF, against 564.5 to 591.5 ps from the tree stage's clock report; the
cause was not found, so that row is not used.

7. Detailed route
=================

Detailed route ran on 8 threads for 93 minutes. Its first pass ended
with 40,873 violations, and the passes after it left 10,148, 7,392 and
then 87 after the fifth. The seventh pass stopped on an internal error
of the router, and no database was written:

::

    [INFO DRT-0195] Start 7th guides tiles iteration.
    Error: detail_route.tcl, 54 vector<bool>::_M_fill_insert

The cause was not looked into, and no search of the router's known
faults found it. The top therefore has no routed database, GDS or
``signoff`` run. Flat timing, skew and insertion on routed layouts are
open.
