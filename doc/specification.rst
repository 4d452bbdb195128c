.. --------------------------------------------------------------
.. specification.rst   Crag-TPF design specification
.. --------------------------------------------------------------

==============================
Crag-TPF design specification
==============================

1. Design
=========

Crag-TPF is the tenant-partitioned temporal prefetcher of one system-cache
slice. It observes one miss per cycle from the slice's tag pipeline, learns
which line followed which for each of 16 tenants, and issues up to one
prefetch request per cycle back to the tag pipeline. It is built in ASAP7 for
a 1.0 GHz core clock, which is the DDR5-8000 command clock divided by four.

The block has two levels. The top ``crag_tpf`` holds the tenant map, the
per-tenant miss history, dispatch, the accuracy counters and throttle, the
landing buffers, the issue queue and the register port. The hardened
partition ``crag_bank`` is placed eight times as ``u_bank0`` to ``u_bank7``,
west to east. Each bank holds a share of the successor index and of the
history rows in six SRAMs, so all 48 SRAMs are inside the banks.

The filter depth ``FILTER_DEPTH`` (package ``crag_pkg``) is the sizing
parameter, with 16 to 48 allowed. It has no effect on throughput. The
plan estimated 16,000 cells at the top and 24,000 in each bank, 208,000 as
placed, with a depth of 32. The first synthesis, with the depth at 16, the
bottom of its range, gave 29,699 cells in each bank (25,800 without
buffers) and 22,770 at the top, 260,362 as placed. The planned size is
therefore about 23,000 cells at the top and 30,000 in each bank, 263,000
as placed. The function is the one specified here, and the estimate, not
the design, was corrected. The cell ceilings of sign-off, twice the
plan's estimates, still hold with this size. The ports and registers are specified in the interface
specification. Where that document and this one give the same rule, they
give it once and refer to each other.

2. Function
===========

2.1 Tenant map
--------------

The top maps the 10-bit context of each miss to one of 16 tenant slots
through a programmed table of 16 entries (valid, context). When several
valid slots hold the context of a miss, the lowest-numbered slot wins. A miss
whose context matches no valid slot is counted in ``UNMATCHED`` and is
otherwise ignored. After reset every slot is invalid.

2.2 Miss history and dispatch
-----------------------------

For each tenant the top holds the last two misses, the newer B and the older
A, each with a valid bit. A new miss C of tenant T does the following.

* C is sent as a lookup to bank ``hash(C)``.
* When B is valid and C equals neither a valid A nor B, the pair B to C is
  sent as a training pair to bank ``hash(B)``, and the history becomes
  (B, C).
* When C equals a valid A or a valid B, nothing is trained and the history
  is unchanged. This keeps a line that alternates with its neighbour from
  displacing the pair that led to it.
* When B is not valid, the history becomes (invalid, C).

The bank hash is an XOR fold of the 40-bit line address to 3 bits: bits
``[2:0] ^ [5:3] ^ ... ^ [38:36]``, with bit 39 folded into bit 0. A lookup
and a training pair of one miss can go to the same bank in the same cycle,
because each bank has separate lookup and training inputs.

2.3 Successor index and history rows
------------------------------------

Each bank holds a 4-way, 256-set successor index and 512 history rows. The
memories are listed below.

====================  ===============  =====  ======================================================
Memory                Macro            Count  Word
====================  ===============  =====  ======================================================
Index way 0 to 3      fakeram_256x64   4      valid, tenant, tag, row, row valid, confidence, age
History rows 0 and 1  fakeram_256x128  2      successors 0 to 2, tenant, owner way, count
====================  ===============  =====  ======================================================

The index word layout is given in the next table, from bit 0 upward.

==========  ======  ==========================================================
Field       Bits    Meaning
==========  ======  ==========================================================
valid       0       Entry holds a trigger
tenant      4:1     Owner tenant
tag         36:5    Line address bits 39:11 and 2:0
row         37      Which of the set's two history rows the entry owns
row_valid   38      The entry owns that row
confidence  40:39   Saturating count of confirmed successors
age         42:41   Saturating age since last training
spare       63:43   Written as zero
==========  ======  ==========================================================

The history row layout is given in the next table.

============  ========  ====================================================
Field         Bits      Meaning
============  ========  ====================================================
successor0    39:0      Newest successor
successor1    79:40     Second successor
successor2    119:80    Oldest successor
tenant        123:120   Owner tenant
owner         125:124   Owner way in the set
count         127:126   Number of valid successors, 0 to 3
============  ========  ====================================================

The set index is ``address[10:3] ^ address[18:11]`` and the tag is
``{address[39:11], address[2:0]}``, so the full line address is kept
exactly. The set bits are chosen apart from the bank hash: with bits
``[7:0] ^ [15:8]`` the parity of the set would follow that of the bank
within any 64K-line region, and each bank would reach only half its sets. Each set owns
two history rows, row 0 in history SRAM 0 and row 1 in history SRAM 1, both
at the set's address. The entry's row bit selects which. The history
address is therefore known before the compare, and only the SRAM enable
waits for it.

An entry matches a request when it is valid and both its tenant and its tag
equal the request's. The tenant is part of every match. At most one way of a
set can match, because allocation happens only on a miss of the set.

A row is read for a request only when the matching entry owns it (row valid)
and the row's tenant and owner way equal the request's tenant and the
matching way. Otherwise the entry is treated as rowless.

2.4 Lookup and replay
---------------------

A lookup of C for tenant T reads the set of C in all four ways. On a hit
with a row, the row is read in the next cycle and its successors
``successor0`` up to ``successor(count-1)`` become candidates, newest first.
When tenant T is throttled, or the entry's confidence is 0, only
``successor0`` is a candidate. Confidence thus holds back a row whose
successors keep changing until one of them is seen again. A lookup
writes nothing, so it changes neither age nor confidence.

2.5 Training and allocation
---------------------------

A training pair P to C of tenant T reads the set of P in all four ways.

On a hit of way w that owns a valid row, the row is read. When C is one of
its successors, C moves to the front and the others keep their order, and
the entry's confidence is raised by one (saturating at 3). Otherwise C is
inserted at the front, the others move back, the oldest falls out when the
row was full, the count rises by one (saturating at 3) and the confidence
is lowered by one (saturating at 0). Entry and row are written back.

On a hit of way w that owns no row, the pair takes a row of the set, under
the same rule as a way (below). The row is written as ``successor0`` = C,
count 1, tenant T, owner w, and the entry gets row valid, row number and
confidence 0. When the taken row belonged to another way of the set, that
way's row valid bit is cleared in the same write of the index. When no row
can be taken, the entry stays rowless and nothing else changes.

On a miss, the pair allocates a way for P. The candidates, in order, are the
lowest-numbered invalid way, then a way of tenant T, then a way of any
tenant whose occupancy in this bank is above its quota. Among valid ways of
one class the one with the highest age wins, and equal ages go to the
lowest way number. The decision, made in the cycle after the index read at
edge t, uses the occupancy counters as they stand after edge t, and the
allocation's own counter change takes effect at edge t+2 with its index
write. With
no candidate, the pair is dropped and counted in ``ALLOC_DROP``. The new
entry is valid, tenant T, tag of P, rowless, confidence 0, age 0. It
remembers nothing of C: a new entry gets a way first and a row on its next
training hit, so the four ways hold recurring triggers and the two rows go
to those that repeat. A row owned by the evicted entry is free from then on.

A row is free when no valid entry of the set owns it. The row candidates,
in order, are a free row, a row owned by a way of tenant T, and a row owned
by a way of a tenant over its quota, the oldest owner first and then row 0
before row 1. A row owned by the training way itself is never a candidate
because that way is rowless.

Every training pair that hits or allocates writes the set's index, also
when a rowless hit can take no row. The write sets the age of the trained
or allocated way to 0 and raises the age of every other valid way of the
set by one, saturating at 3. A sweep writes whole zero words.

Each bank keeps 16 occupancy counters, one for each tenant, of the valid
entries that it holds. A counter rises by one at every allocation to its
tenant and falls by one at every eviction or invalidation of one of its
entries. A tenant is over its quota in a bank when its occupancy there is
greater than its quota. Quotas are programmed at the top and copied to all
eight banks, and are 1024 after reset, so no tenant is over quota until one
is programmed lower.

2.6 Recent-address filter
-------------------------

The candidates of one hit pass the recent-address filter, a FIFO of
``FILTER_DEPTH`` (tenant, address) entries. A candidate is dropped when it
equals a valid filter entry or an earlier candidate of the same hit, and is
counted in ``FILTER_DROP``. The remaining candidates are then checked
against the room in the output queue (section 2.7), ``successor0`` first.
Each one that fits is written to the filter, oldest entry out, and goes to
the output queue. The filter takes three candidates in one cycle at every
depth, and sees entries written up to the edge before its compare.

Filter entries expire, so a loop whose lines are evicted again is
prefetched again. Each bank has an 8-bit free-running cycle counter,
cleared by reset. The filter ticks when the counter wraps from 255 to 0.
Every entry has a 2-bit age, 0 when it is written, raised by one at each
tick, and the entry is invalidated at a tick when its age is already 3. An
entry therefore lives between 769 and 1024 cycles. A candidate that is
dropped does not refresh the entry that it matched.

2.7 Output queue and credit
---------------------------

The output queue holds ``OUTQ_DEPTH`` (8) candidates behind ``cand_``. The
SRAM pipeline never waits for ``cand_`` credit. The room for a hit's
candidates is the number of free output-queue entries at the start of the
filter cycle, less the candidates already accepted in the filter result
register. A candidate that passes the filter compare but does not fit is
dropped and counted in ``OUTQ_DROP``, and is not written to the filter, so
it can be replayed later.

Each bank sends one candidate per cycle at most, and only with credit. A
bank starts with ``LAND_DEPTH`` (6) credits, the depth of its landing buffer
at the top, spends one for each candidate sent and regains one for each
cycle in which ``cand_credit`` is high. The top returns a credit to a bank
whenever an entry of that bank's landing buffer is freed. Every arriving
candidate is written, and entries leave only from the head, either to the
issue queue or, when invalid, discarded. At most one entry of a buffer is
freed in a cycle, so one credit pulse per cycle returns every credit, and
an entry's storage is always free before its credit goes back.

2.8 Accuracy and throttle
-------------------------

The top keeps for each tenant an issued count, raised at each ``pf``
handshake of that tenant, and a useful count, raised at each ``fb_valid``
with ``fb_useful`` high for that tenant. Both are 16-bit and saturate, and
both decay by halving, so they weigh recent epochs most. An epoch counter
is loaded with ``EPOCH`` at reset release and at the end of every epoch,
so a write of ``EPOCH`` takes effect at the next load. In the 16 cycles
after an epoch ends, tenant k is evaluated in cycle k: both counts are
halved, and at the end of cycle k+2 its throttle bit is set when
``useful x 16 < THRESHOLD x issued``, with the counts of cycle k and
``THRESHOLD`` of cycle k+1, and cleared otherwise. A clear of the slot in
those cycles wins. ``THRESHOLD`` is used as written, so a value above 16
throttles every tenant whose useful count does not exceed its nonzero
issued count. A throttled tenant still replays one successor per hit, so
its accuracy keeps being measured and the throttle can lift. The 16-bit
throttle vector is sent to all banks.

2.9 Landing, arbitration and issue
----------------------------------

Candidates from each bank land in that bank's landing buffer of
``LAND_DEPTH`` entries at the top. A round-robin arbiter over the eight
landing buffers moves one candidate per cycle into the 16-entry issue
queue, when it has room. The head of the issue queue is loaded into the
``pf`` output register, which holds the request until ``pf_ready``.

2.10 Slot reassignment and flush
--------------------------------

Writing a ``SLOT`` register reassigns the slot, and the write is
acknowledged only when the old tenant's state is gone from the whole block.
The sequence is as follows.

1. Let edge w be the edge that starts the write. Misses sampled at edge w
   or earlier are matched with the old table. From edge w+1 the slot
   matches no miss.
2. At edge w+1 every landing-buffer and issue-queue entry of the slot is
   invalidated, also one that moves between them at that edge, and none is
   loaded into ``pf`` from that edge. From then until the acknowledge every
   candidate of the slot that lands is written invalid and discarded at the
   head, and the slot's feedback is ignored.
3. The flush command enters the dispatch register at least one cycle after
   the slot's last request, so it follows that request into every bank.
   The top keeps at most one flush outstanding.
4. Each bank invalidates its queued requests of the tenant at the edge
   after its input register captures the flush, and its output-queue and
   filter entries of the tenant at the edge after that, including entries
   written at that edge. From the cycle after the capture until it is done
   no candidate of the tenant enters its filter or output queue, and such
   candidates are not counted. A request of the tenant offered to the issue
   stage in the capture cycle may still issue, but its candidates are
   dropped and the sweep removes what it trains. The bank sweeps its 256
   sets in ascending order, the first step issuing at the second edge after
   the capture at the earliest. The sweep invalidates the tenant's entries,
   lowers the occupancy counter for each, and raises ``cfg_done`` for
   exactly one cycle. A bank raises ``cfg_done`` once for each flush
   command and once after each reset.
5. When all eight banks are done and no landing-buffer entry, issue-queue
   entry or ``pf`` output register holds a valid request of the slot, the
   top clears the tenant's history, counts and throttle bit, loads the new
   context and valid bit, and acknowledges. A request of the slot already
   presented on ``pf`` is held, as the handshake requires, until it is
   accepted. A handshake, a feedback or an epoch evaluation of the tenant at
   the acknowledge edge, after which ``reg_ack`` is high, is not counted,
   because the clear wins.

Invalidated entries of the issue queue and of a bank's lookup, training and
output queues stay in place and leave from the head, one a cycle in each
queue, the first at the invalidating edge, and nothing else leaves that
queue in such a cycle. A bank's output-queue head at that edge is therefore
not sent, a queue head of the tenant in the capture cycle leaves at the next
edge, and an issue-queue entry leaving this way takes the place of a ``pf``
load, so ``pf`` shows a bubble.

Feedback is matched to a slot by number only. A line prefetched for the old
context and reported after the acknowledge is counted for the new one. The
tag pipeline carries no generation bit, so this is a stated limit.

A sweep step uses a read and a write slot of the index SRAMs, like a
training pair, and joins the same-set interlock. While a flush is active the
issue stage alternates between a sweep step and at most one other request,
and a sweep step never waits for ``cand_`` credit. A sweep step and the
request after it take at most 6 cycles, so a bank finishes a flush within
256 x 6 + 16 = 1,552 cycles of capturing it at full load, and the
acknowledge comes within 1,600 cycles of the write's start, plus any wait
for ``pf_ready`` on a request of the slot that is already presented.

2.11 Reset
----------

There is one clock domain and one reset. ``rst_n`` asserts asynchronously
and is released through a two-stage synchronizer at the top. The
synchronized reset clears every register of the top synchronously, and is
pipelined through one register at the top and the input register of each
bank to the banks, where it clears every register synchronously, including
the sweep counter. After release every bank sweeps its 256 index sets to
invalid, as a flush of all tenants, writing without reading, and raises
``cfg_done``. The SRAM contents are otherwise unknown after power-up, and
this sweep makes them safe to use. The register port samples a request in
the first cycle after reset but starts none until all eight banks have
raised ``cfg_done`` for the sweep, so no ``cfg_`` command reaches a bank
during its sweep.

The minimum reset length is 4 cycles of ``clk`` with ``rst_n`` low: two for
the synchronizer and two for the pipeline to the banks, so that the bank
registers see reset at least once. No port accepts a transfer in reset, and
every port accepts one in the first cycle after it, which ends at the third
rising edge after ``rst_n`` rises (interface specification, section 5). In test mode the
synchronizer is bypassed and ``rst_n`` drives the reset directly.

2.12 Counters
-------------

Each bank keeps the counters below, readable through the register port.
Drop counters are 16-bit and saturate.

==============  ==================================================
Counter         Counts
==============  ==================================================
OCCUPANCY[k]    Valid index entries of tenant k (11 bits)
LOOKUP_DROP     Lookups that found the lookup queue full
TRAIN_DROP      Training pairs that found the training queue full
ALLOC_DROP      Training misses that found no way to allocate
OUTQ_DROP       Candidates that would not fit the output queue
FILTER_DROP     Candidates that the filter removed as repeats
==============  ==================================================

3. Pipeline
===========

3.1 Bank request scheduling
---------------------------

Each bank queues lookups (``LOOKUP_DEPTH`` 4) and training pairs
(``TRAIN_DEPTH`` 8) separately. An arriving request that finds its queue
full, with no entry leaving in the same cycle, is dropped and counted. The issue stage serves a sweep step first
when one is due, then the oldest lookup, then the oldest training pair, so
training pairs wait and are dropped before lookups. When the oldest lookup
is held, the oldest training pair may issue instead, but never when its
set equals the held lookup's, so a lookup is never overtaken by a training
pair of its own set. An empty queue is bypassed, so a request can issue in
the cycle after it reaches the bank's input register.

The SRAMs are single-port. An operation issued at edge t reads the index at
edge t and a history row at edge t+1. A training pair also writes the index
at edge t+2 and the history row at edge t+3, and a sweep step writes the
index at edge t+2. The issue stage holds an operation that would use an
SRAM at an edge that is already taken, and holds an operation whose set
equals that of a training pair or sweep step issued one or two cycles
earlier, which has not yet written. A lookup then issues in the cycle after
a training pair, so a bank serves one miss every three cycles when all
traffic falls in it. The eight banks together serve about 2.7 misses per
cycle against the one observed, so queue drops are rare in normal traffic.

A training pair has a second single-cycle SRAM path. The history row read
at edge t+1 decides the index write at edge t+2: the owner check, the
compare of C with three successors and the confidence change all lie
between the history SRAM's clock to output and the index SRAM's data
setup. Each index word is therefore built for every outcome of the row
read, and only the four bits that depend on it (confidence, row valid and
row) wait for the late select. The edge-5 row choice is likewise worked out
for every possible hit way and selected by the one-hot hit at the end, and
the over-quota flags come from a register set one cycle early.

3.2 Latency
-----------

The table gives the stages of the lookup path. Cycle n is the cycle after
rising edge n, and edge 0 samples the miss into the input register.

====  ======================  ==============================================
Edge  Register written        Work in the cycle before
====  ======================  ==============================================
0     miss input              none (port)
1     tenant map              context match, bank hash, tenant history update
2     dispatch                request build, bank valid decode
3     bank input              flight to the bank over repeaters
4     index SRAM address      queue bypass, arbitration, set index
5     history SRAM address    tag read, tenant and tag compare, row select
6     candidates              row read, owner check
7     filter result           output-queue room, filter compare
8     ``cand_`` output        output queue
9     top landing             flight to the top
10    issue queue             arbitration
11    ``pf`` output           queue head select
====  ======================  ==============================================

The first prefetch of a miss is in the ``pf`` output register after edge
11, one cycle inside the bound of 12, with no bank contention and from the
farthest bank. Edge 5 is the critical single-cycle path: SRAM clock to
output, a 37-bit compare, a four-way select and the history SRAM's enable
setup.

3.3 Throughput
--------------

The block observes one miss in every cycle and has no back-pressure on the
miss port. It issues one prefetch per cycle when ``pf_ready`` is high and
candidates are available. Credit flow control from each bank is sized so
that one bank alone can sustain one candidate per cycle: a landing entry
freed at edge n is refilled at edge n+4 at the earliest, within the six
entries.

4. Clocks and modes
===================

There is one clock, ``clk``, at 1.0 GHz, with setup uncertainty 30 ps and
hold uncertainty 8 ps, and 5% on-chip variation. Setup closes at SS (0.63 V,
100 C), hold at SS and FF. There are two modes.

=======  =========  ===========  =========================================
Mode     scan_en    test_mode    clk
=======  =========  ===========  =========================================
func     0          0            1000 ps
shift    1          1            10,000 ps (100 MHz scan shift)
=======  =========  ===========  =========================================

Scan has eight chains in each bank and four at the top, 68 in all at the
top ports. Clock gates (ICG with the test enable on ``scan_en``) guard the
filter, the tenant history, the queues and the counters. The register port
runs on the core clock.

The SRAM views are typical only, so every figure on an SRAM path is an
estimate. A flat 10% derate would understate the SRAMs at SS, because the
library's own flop clock to output is 1.52 times its typical value at SS
and 0.71 times at FF. The SRAM cells are therefore derated late by 1.52 at
SS and early by 0.71 at FF, and by 10% the other way at each corner.

The SRAM setup and hold checks are scaled in the same way, by the ratios
of the same flop (DFFHQNx1_ASAP7_75t_R at the sharpest entry of its
tables). At SS its setup time is 2.0 times typical (20.6 against 10.2 ps)
and its hold time 1.5 times (16.6 against 11.1 ps). At FF the ratios are
1.0 for setup and 0.9 for hold, so each check there, and both at TT, grow
by 10% instead. The library's 50 ps setup and hold at every SRAM input
are therefore timed as follows.

=======  ==========  =========
Corner   Setup       Hold
=======  ==========  =========
SS       100 ps      75 ps
TT       55 ps       55 ps
FF       55 ps       55 ps
=======  ==========  =========

5. Floorplan
============

5.1 Top
-------

The top outline is 6:1, squeezed between the tag pipeline to the north and
the data arrays to the south. The banks sit in one row, west to east, every
one in the same orientation, with channels of 10 um between them that hold
repeaters, clock buffers and power vias. The row ends at the core's east
edge, and each bank's origin is set on a whole M5 track pitch so that its
pins lie on the top's tracks. The bank pins are on M5 at the north edge,
inside the M5 obstruction of the bank's abstract, so they are reached only
from above the row, and every bank pin must lie on a top M5 track (12 nm
plus a multiple of 48 nm). A pin of minimum width off the track has no
usable access point, and the detailed router stops there. In the bands of
5.5 um above and below the row, rows and the core supply grid keep 2 um
from the banks, which leaves the pins 41 M4 and 31 M6 tracks to turn on.
The rest of each band holds rows for the repeaters of the bank wires.
Those repeaters are BUFx12f_ASAP7_75t_SL or larger: after each repair the
flow swaps every buffer on a net that spans 40 um or more to that cell,
and the repair after global route splits every wire longer than 150 um.
Sized for the slew limit alone, the repeaters of run top-route-11 were
BUFx3 to BUFx6f cells of 100 to 146 ps each, and the flight from the
dispatch register to ``u_bank7`` took 925 ps at SS.
The top's own logic is a region about 52 um wide at the west end, beside
the clock root and the register port. Global placement keeps every cell of
the synthesized netlist in this region, so that the top's registers stay
near the tap of their clock tree. The repeaters and buffers that repair
and the tree add later sit in the channels and bands. Miss, prefetch and
feedback pins are on the north edge above the region. Clock, reset,
register port and test pins are on the west edge. The south and east edges
have no pins. The top routes over the banks on M6 and M7. M8 and M9 carry
power only.

5.2 Bank
--------

ASAP7 is a FinFET process, so an SRAM may be placed only as R0, R180, MX or
MY, never rotated by 90 degrees. The fakeram pins are all on the macro's
left edge on M4, and its supply pins are horizontal M4 stripes that the
bank's vertical M5 straps cross. The four index ways of a bank stand in
one row on the south edge, as two pairs that face each other across a pin
channel of 14 um. Each way is flipped so that its read data, the lowest
pins of the macro, are at its upper end. The two history SRAMs hang from
the north edge above the outer two ways, flipped to face inward with their
address and enables at the lower end and their read data at the upper end.
The compare, allocation and update logic fills the middle of the bank,
which every SRAM pin faces, and the row select and output logic sit
between the history SRAMs' read pins below the ports. An arrangement in
columns, with the history SRAMs between the index pairs, was routed first
and dropped, because the read data of the far ways had to run round the
history SRAMs, which block M2 and M4 over their full height. All bank
ports are on the north edge. Partitions route on M2 to M5, with their
supply pins on M5.

5.3 Sizes
---------

The outline of each level follows from the cell areas of the first
synthesis. With bank cell area Ab, SRAM area Am = 5,618 um2, bank
utilization 0.53, bank width Wb, bank height Hb, channel c, top region Wt
and margin m above and below the row of banks:

* Wb x Hb = (Ab + Am) / 0.53,
* 6 (Hb + 2m) = Wt + 8 Wb + 7c.

The top region Wt is then sized from the top's placed cell area At (scan
flops, timing repair, clock tree and hold buffers included) at a density
of 0.55 in its rows. The rows lie between the core inset i = 1.08 um on the
west and the bank halo of 1 um on the east, and span the core height, so

* (Wt - 2i - 1 um) x (Hb + 2m - 2i) >= At / 0.55.

With Hb = 162.27 um, Wb = 114.588 um, c = 10 um and At of about 4,700 um2,
the second equation gives Wt = 12m - 13.08 um, and the rows need m = 5.5
um: 49.8 um by 171.1 um, 8,514 um2. The bank keeps its size, because its
own equation is solved with Wt and m together, and the die grows to
1,039.716 by 173.270 um. Each micrometre of margin adds 12 um to the
region, against 7 um for each micrometre taken from the channels, which
hold the clock buffers and the repeaters of the bank wires.

The derived outlines are recorded in the integration notes and are fixed
at RTL freeze.

6. Clock
========

6.1 Budget
----------

Every flop of the domain, the SRAMs' clock pins included, must be clocked
within 595 ps of the ``clk`` pin at SS, and within 100 ps of every other.
The tree is budgeted so that the routed domain lies between 500 and 580 ps
at SS, which leaves 15 ps to the insertion limit and 20 ps of skew for the
route's own spread. The budget below is for the routed top with its
extracted parasitics, each row from the ``clk`` pin to the end of its
stage. The estimate column is the tree stage's, with placement parasitics
and the clock wires at their extracted resistance and capacitance
(section 6.2).

==================================  =========  =========  ==================
Stage, to its end                   SS         FF         Estimate, SS
==================================  =========  =========  ==================
Port net and root buffer            35         25         33
H-tree to the bank pins             345-360    235-245    351-353
Bank registers, pin plus 165-195    510-555    345-370    514-543
Return copy and tap                 425-440    285-300    430
Top registers, tap plus 85-120      510-555    345-370    508-545
==================================  =========  =========  ==================

All figures are in ps from the ``clk`` pin. The eight bank pins must be
reached within 15 ps of each other, and the top's port registers within
50 ps of their mean. The clock pin is driven by the slice's clock tree,
whose last buffer is at least a BUFx8_ASAP7_75t_SL (integration notes,
section Clock). Driven by the BUFx2 of the data pins, the 47 um port net
reached the root buffer with a slew of 107 ps and cost about 88 ps up to
the root's output, against about 33 ps now.

6.2 H-tree to the banks
-----------------------

The clock enters at the middle of the west edge. The top's H-tree takes it
to the eight bank clock pins, one at the middle of each bank's north edge,
over equal wire and through equal buffers. ASAP7's M6 is horizontal and M7
vertical, so the long wires run east-west on M6 over the banks, the short
ones north-south on M7, and the buffers stand in the channels. Over a bank,
M6 is free but for the pads of the via stacks from the bank's M5 straps to
the top's M8 straps. The horizontal wires run in the middle of the highest
gap between those rows, so they need not go round a pad every 5.4 um.
Every buffer of the tree is built as a BUFx16f_ASAP7_75t_SL, which at SS
is about a sixth faster than the LVT cell at the same load. After routing,
the quarter and half buffers may take the LVT or RVT cell of the same
layout to balance the bank pins (below).

The stages of the tree are listed below. Wire lengths are Manhattan
distances between the placed cells.

=================  ==========================  =========================  ============
Stage              Place                       Drives                     Wire
=================  ==========================  =========================  ============
root               east edge of the region     trunk repeater             200 um
trunk repeater     channel 0                   trunk buffer               125 um
trunk              channel 1                   feed repeater              125 um
feed repeater      channel 2                   branch buffer              125 um
branch             channel 3                   two branch repeaters       2 x 125 um
branch repeater    channels 2 and 4            one half each              125 um
half               channels 1 and 5            two quarter buffers        2 x 125 um
quarter            channels 0, 2, 4 and 6      two bank pins              2 x 71 um
=================  ==========================  =========================  ============

The path from the root to any bank pin is about 1,020 um long. It cannot
be much shorter, because the pin of ``u_bank7`` lies 934 um east of the
root and every path carries the same length. The wires from the root to
the half buffers are 0.16 um wide with 0.064 um spacing, by a non-default
rule on M6 and M7. The kit's extraction rules hold one width for each
layer, so these wires are extracted with the resistance of a
minimum-width wire, about 12 ohm/um, although drawn five times as wide.
Their extracted capacitance, about 0.11 fF/um, is less than half that of
a minimum-width wire at minimum spacing, which is why the rule is kept.
For a 250 um segment driven by an x16 at SS, the extracted wire's own
delay (0.38 R C) is 0.38 x 3,000 ohm x 28 fF, about 32 ps, and the buffer
adds about 30 ps. Sign-off sees the tree this way, so the budget does
too. In the routed run top-route-8 the legs of 250 to 330 um, with one
buffer each, took 43 to 68 ps of extracted wire delay at SS and reached
their buffers with slews of 150 to 220 ps at FF, and the bank pins came
about 55 ps after their budget. Every leg of more than 125 um therefore
has a repeater at its middle. A repeater quarters each half's wire delay
for one more buffer of about 25 ps, and the next buffer switches faster. The flow's estimate before this budget took the drawn width, 2.4
ohm/um, and the routed H-tree of run top-route-5 read 44 to 75 ps later
than it.

The root buffer stands at the east edge of the top's region, 47 um from
the clock pin, so that the wide trunk starts clear of the region's wiring.
A trunk that started beside the pin stopped the global router with a
negative edge usage (GRT-0228) inside the region. With the slice's clock
buffer at the pin, the port net costs about 5 ps at SS.

The tree is balanced as built: in run top-route-14 the bank pins lay
within 6 ps of each other after the tree stage. The detailed router then
lays bus wires beside the tree's M6 wires, and their coupling, which the
extraction puts at the far end of each straight segment, left the pins
21.0 ps apart at SS in that run. Which nets a route lays beside the tree
changes from run to run, so the repair stage after routing balances the
tree again on the extraction of the routed top. It may give each quarter
buffer and each half buffer the SLVT, LVT or RVT cell of the same layout,
so that no wire changes. Every such choice is timed at SS and FF, and the
stage keeps the one with the smallest spread of the bank pins at the
worse of the two corners, with the fewest cells changed among equals. A
choice may not make the latest bank pin later at SS, since that pin sets
the domain's insertion, nor the top's tap more than 10 ps later, since
the west half buffer also clocks the top's registers. The script is
``flow/crag_tpf/clock_balance.tcl``, and ``make check-pin-spread`` judges
the pins' spread at SS and FF against the 15 ps of section 6.1.

6.3 Bank tree
-------------

The bank's tree is built by the flow's own script, not by the tree
builder, so that every register is clocked at the same depth. The clock
pin drives a root buffer at the centre of the bank, which drives six spine
buffers. Each spine drives up to four cells of the next level, which are
the clock gates and the branch buffers of the free registers. A clock gate
drives its registers through one level of leaf buffers, and so does a
branch buffer. Every register is therefore five cells below the pin: the
root, a spine, a gate or branch buffer, and a leaf buffer.

==============  ======================  =======================================
Level           Cell                    Load
==============  ======================  =======================================
root            BUFx16f_ASAP7_75t_SL    six spines
spine           BUFx16f_ASAP7_75t_SL    up to four gates or branch buffers
gate            ICGx8DC_ASAP7_75t_SL    up to six leaves
branch          BUFx12f_ASAP7_75t_SL    up to three leaves
leaf            BUFx12f_ASAP7_75t_SL    up to 30 registers, or one SRAM
==============  ======================  =======================================

A clock gate with more than six leaves is split into copies with the same
enable and test-enable inputs, each at the centre of its leaves. A leaf
spans at most 40 um. The
filter's gate, with 756 registers, has five copies, and the training
queue's, with 693, has four. Each SRAM clock pin has a leaf buffer of its
own at the registers' depth, because its 25 fF pin on a register leaf broke
the slew limit there. The tree builder's tree, in run bank-route-5, took
the registers to 169 to 230 ps at SS, because the free registers passed
delay buffers that matched them to the gates' deeper branches.

6.4 Top tree
------------

The top's own registers take their clock from the west half's net, one
level below the branch point, through a return buffer in channel 0 beside
quarter buffer 0, where that net ends, a repeater at the east edge of the
top's region and two tap buffers, one at the centre of each half of the
region's branch buffers, with the same 0.16 um wire. In run top-route-8 the return buffer stood beside
the half buffer in channel 1, and its 330 um wire to the tap took 68 ps
at SS. Wire and gate delay then track between the top
and the banks at both corners, and the path to the half buffer is common
with banks 0 to 3. Below the tap, branch buffers each drive up to twelve
cells of the next level, the clock gates and the leaf buffers of the free
registers. Each clock gate drives its own registers, and a gate with more
than 24, of the 16 to 80 that the 112 gates hold, or whose registers
spread over more than 30 um, is split into copies with the same enables,
so that the gate delay stays within a few ps and the clock pins within
their slew limit. Each leaf drives up to 30 registers. The top's registers
are therefore three cells below a tap. In run top-route-11 one tap drove
all 21 branches over the 162 um height of the region, its net reached the
branch inputs from 467 to 506 ps at SS, and with gates of up to 44 and
leaves of up to 40 registers the top's registers spread from 510 to 606
ps, the latest of them in the landing buffers of banks 4 and 5. Before this budget, the tap was fed from the branch
point and the tree builder built the tree below it. The gated registers
then passed four tree buffers, the clock gate and two more buffers below
the tap, and reached 627 to 728 ps at SS in run top-route-5.

6.5 Insertion
-------------

The routed figures of each run are in its run record, from flat timing
with every bank copy's parasitics (``make check-flat-timing``) and from
``flow/crag_tpf/clock_report.tcl`` on the same parasitics. The runs
below gave these arrivals, in ps from the ``clk`` pin at SS, early and
late with the 5% derates.

========================  ==============  ==============  ==============
Point                     Budget          top-route-17b   eco-15
========================  ==============  ==============  ==============
Bank pins, late           345-360         387.0-392.0     396.4-401.4
Bank registers            500-560         455.7-583.5     468.7-585.2
Top registers             500-560         454.5-564.4     460.3-574.8
Skew, every flop          100             57.7            51.9
========================  ==============  ==============  ==============

In top-route-17 the bank pins are reached within 5.0 ps of each other
at SS and 5.3 ps at FF as routed, so the balance of section 6.2 changed
no cell (eco-15 needed it for 5.0 and 13.9 ps; 21.0 ps at SS in
top-route-13 and top-route-14 without it), and the bank's tree takes
about 190 to 191 ps to its latest register at the 72 to 87 ps
transitions that the top gives its pin (bank-route-9, ``make
check-latency``).
The bank pin figures come from the bank's views of its final SPEF, whose
clock pin carries the 14.0 fF of the bank's clock input net; the
registers' figures come from flat timing with both levels' netlists.
With two taps and gate and leaf groups of at most 24 and 30 registers,
the top's registers lie within 37.1 ps of each other at their late
arrival (top-route-17b, clock report; eco-15: 40.2 ps), against 96 ps
with one tap. The latest register of the domain, in ``u_bank1``,
reaches 583.5 ps against the 595 ps limit at SS, and 448.4 ps at FF
(top-route-17b). The balance delays only the early banks, so it
leaves the insertion where the route put it. The
routed H-tree is still about 20 to 40 ps slower than its budget.

6.6 Bank budgets
----------------

Each bank input is captured in a register beside its pin, and each bank
output leaves a register. The bank budgets are one set for all eight
placements: inputs arrive by 700 ps and outputs leave within 150 ps of the
mean register clock, with minimum delays that protect hold. Hold padding
goes on the branches to the near banks, never on the shared broadcast trunk
that carries the ``u_bank7`` setup path. Only the functional inputs are
registered at the pin. ``clk``, ``scan_en``, ``test_mode`` and ``scan_in``
go straight to their loads, because a registered scan enable would shift
once more after shift mode ends.

Each bank output is budgeted for a load of 4 fF, a top repeater within
about 15 um of the pin. Where a bank output misses setup and its nearest
load is farther than 20 um, the repair on the routed top puts a
BUFx12f_ASAP7_75t_SL at the pin (12 of the read-data outputs of banks 6
and 7 in runs eco-12c and eco-12d, 2 of bank 7 in top-route-13).

The top times the bank by its Liberty views, written from the bank's
final SPEF. Their setup and hold arcs are scalars taken at a sharp
transition at the pin, so the top's repair keeps 40 ps more setup
margin at the bank inputs, which it drives through up to 150 um of
wire; flat timing with every bank copy's netlist and parasitics judges
both levels together.

7. Power
========

The bank grid has M1 and M2 rails and M5 straps that also reach the SRAMs'
M4 supply pins. The top adds M8 and M9 straps over the whole die and via
stacks down to the banks' M5 pins. The supply is fed at the chip's bump
sites, taken as a 120 um grid for each rail. The static IR-drop limit of 3%
is shared as 2% at the top and 1% in each bank. Macro power is 4 mW for each
256x64 and 6 mW for each 256x128. SLVT is at most 35% of cells, and hold
buffers are under 10% of cell area.
