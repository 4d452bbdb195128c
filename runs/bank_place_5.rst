.. --------------------------------------------------------------
.. bank_place_5.rst   SRAM paths under the corner-scaled derate
.. --------------------------------------------------------------

==================================================
Run bank-place-7: SRAM paths at 1.52 times typical
==================================================

The bank SDC now derates the typical-only SRAM views late by 1.52 at SS,
the ratio of the library's own flop clock to output, in place of a flat
10%. On the placed bank of run bank-place-6 the SRAM clock to output rose
from 240 ps to 331 ps, and static timing with the same database showed:

::

    wns max -82.17
    u_match/match_row_evict_way[1]$_SDFF_PP0_/D  941.49 1023.65  -82.17 (VIOLATED)
    g_way[1].u_index/u_ram/wd_in[39]              920.00  949.15  -29.15 (VIOLATED)

1. Cause
========

The row choice of a training hit waited for the hit itself and then went
through about twenty gate levels of free-row, same-tenant and over-quota
selection. The index write data waited for the compare of the successor
with the row just read and for the confidence arithmetic behind it.

2. Fix
======

The row choice is now worked out for each possible hit way and for a miss,
and picked by the one-hot hit at the end. Over-quota flags come from a
register set one cycle early, with the flag of a tenant whose quota write
is in flight resolved last. Each index word is built for every outcome of
the row read and selected late. Yosys SAT proofs in a scratch folder showed
the new logic equal to the old where the hit is one-hot or zero, which
holds because at most one way matches. All eleven bench runs pass.

3. Figures
==========

The table gives worst slack at SS in ps, before and after placement repair
(``3_5_place_dp`` and ``3_place``), measured with the libraries and
``func.sdc`` of the flow. They are estimates, since the SRAM views are
typical only.

=====================================  ===============  ===============
Path                                   bank-place-6     bank-place-7
=====================================  ===============  ===============
Index SRAM to match_row_evict_way      -81.2 / -82.2    -3.4 / +6.2
Index SRAM to match_row_pick           -54.9 / -55.9    +51.9 / +50.6
History SRAM to index wd_in            -28.0 / -29.2    +12.4 / +10.2
Index SRAM to history ce_in            +164.2 / +163.3  +38.9 / +38.4
Whole bank                             -81.2 / -82.2    -14.4 / -1.3
=====================================  ===============  ===============

The remaining misses after repair are the ``cand_`` outputs and
``cfg_rdata`` against the 120 ps left inside the bank by the output budget.
Any change of the RTL moves the placement, and these paths then swing by
40 to 50 ps, so the margin is thin. The bank has no clock tree yet, and
hold was not judged.
