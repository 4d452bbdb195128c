.. --------------------------------------------------------------
.. interface.rst   Crag-TPF ports, registers and handshakes
.. --------------------------------------------------------------

=================================
Crag-TPF interface specification
=================================

1. Top ports
============

Every port of ``crag_tpf`` is synchronous to ``clk`` except ``rst_n``.
Budgets count from the mean clock arrival at the registers. The top's ports
are listed below.

================  =====  =====  =====  =========================================
Port              Dir    Width  Edge   Meaning
================  =====  =====  =====  =========================================
clk               in     1      west   Core clock, 1.0 GHz
rst_n             in     1      west   Reset, active low, asynchronous assert
miss_valid        in     1      north  A miss is observed this cycle
miss_addr         in     40     north  Line address of the miss
miss_ctx          in     10     north  Context ID of the miss
pf_valid          out    1      north  A prefetch request is presented
pf_ready          in     1      north  The tag pipeline takes the request
pf_addr           out    40     north  Line address to prefetch
pf_tenant         out    4      north  Tenant slot of the request
fb_valid          in     1      north  Feedback on one prefetched line
fb_tenant         in     4      north  Tenant slot of that line
fb_useful         in     1      north  The line was used before eviction
reg_req           in     1      west   Register request
reg_write         in     1      west   Request is a write
reg_addr          in     12     west   Register word address
reg_wdata         in     32     west   Write data
reg_ack           out    1      west   Request done, for one cycle
reg_rdata         out    32     west   Read data, with reg_ack
scan_en           in     1      west   Scan shift enable
test_mode         in     1      west   Test mode
scan_in           in     68     west   Scan chain inputs
scan_out          out    68     west   Scan chain outputs
================  =====  =====  =====  =========================================

The port budgets are given below, for the ``func`` mode.

=====================  ======================  =====================
Group                  Input delay (max)       Output delay (max)
=====================  ======================  =====================
miss\_                 400 ps                  none
pf\_                   400 ps (pf_ready)       400 ps
fb\_                   450 ps                  none
reg\_                  500 ps                  500 ps
=====================  ======================  =====================

Chains 0 to 3 are the top's own. Chains 4 + 8k to 11 + 8k are those of
bank k, which are the bank's ``scan_in[7:0]`` and ``scan_out[7:0]``.
``scan_en`` and ``test_mode`` are both high in the ``shift`` mode and both
low in the ``func`` mode.

2. Handshakes
=============

Cycle n is the cycle after rising edge n of ``clk``.

2.1 Miss observation
--------------------

A miss is observed at every edge at which ``miss_valid`` is high. There is
no back-pressure, and one miss can be observed at every edge. Misses
sampled in reset are ignored.

2.2 Prefetch request
--------------------

A request is transferred at an edge at which both ``pf_valid`` and
``pf_ready`` are high. Once ``pf_valid`` is high it stays high, with
``pf_addr`` and ``pf_tenant`` stable, until that edge. ``pf_ready`` may
change at any time and may depend on nothing. ``pf_valid`` is low in every
cycle in which the block is in reset, including the cycle between the
asynchronous assertion of ``rst_n`` and the next edge.

2.3 Usefulness feedback
-----------------------

At each edge at which ``fb_valid`` and ``fb_useful`` are both high, the
useful count of tenant ``fb_tenant`` rises by one. ``fb_valid`` with
``fb_useful`` low reports a line evicted unused and changes no count.
Feedback for a slot whose reassignment has not yet been acknowledged is
ignored.

2.4 Register port
-----------------

A request starts at an edge at which ``reg_req`` is high and the port is
idle. The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable until the edge at which it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one cycle. ``reg_rdata`` holds the read
data in the cycle of ``reg_ack`` for a read, and is zero in every other
cycle. At the edge at which the requester samples ``reg_ack`` the port
does not start a request, so the next request starts at the edge after it
at the earliest. The acknowledge latency, counted from the edge that starts
the request to the cycle in which ``reg_ack`` is high, is given below.

=========================  ====================================================
Request                    Acknowledge
=========================  ====================================================
Top register, read/write   cycle n+1
QUOTA write                cycle n+1
Bank counter read          cycle n+5
SLOT write                 after the flush of the slot (section 5)
First request after reset  starts when every bank has finished its sweep
=========================  ====================================================

A top register write is stored at the edge that raises ``reg_ack``.
A write to a read-only or unmapped address changes nothing and is
acknowledged in cycle n+1. A read of an unmapped address returns zero in
cycle n+1, except in the bank range 0x100 to 0x1FF, where every read is
acknowledged in cycle n+5.

3. Registers
============

``reg_addr`` is a word address. The register map is listed below. Bits not
listed read as zero and are ignored on write.

============  ===========  ====  =======  ===================================================
Address       Name         Acc.  Reset    Fields
============  ===========  ====  =======  ===================================================
0x000 + k     SLOT[k]      RW    0        [31] valid, [9:0] context of tenant slot k
0x010 + k     QUOTA[k]     RW    0x400    [10:0] entries per bank allowed to tenant k
0x020         THRESHOLD    RW    0        [4:0] accuracy threshold in sixteenths (0 to 31)
0x021         EPOCH        RW    0x1000   [15:0] epoch length in cycles (values below 32 act as 32)
0x022         THROTTLE     RO    0        [15:0] throttle bit of each tenant
0x023         UNMATCHED    RO    0        [15:0] misses that matched no valid slot (saturating)

0x030 + k     ISSUED[k]    RO    0        [15:0] prefetches issued for tenant k this epoch
0x040 + k     USEFUL[k]    RO    0        [15:0] useful feedback for tenant k this epoch
0x100 + 32b   OCC[b][k]    RO    0        [10:0] occupancy of tenant k in bank b (+ k)
0x110 + 32b   LOOKUP_DROP  RO    0        [15:0] lookups dropped in bank b, queue full
0x111 + 32b   TRAIN_DROP   RO    0        [15:0] training pairs dropped in bank b, queue full
0x112 + 32b   ALLOC_DROP   RO    0        [15:0] training misses with no way in bank b
0x113 + 32b   OUTQ_DROP    RO    0        [15:0] candidates dropped in bank b, output queue full
0x114 + 32b   FILTER_DROP  RO    0        [15:0] repeat candidates removed in bank b
============  ===========  ====  =======  ===================================================

A SLOT write stores the context and valid bit that become active at the
acknowledge edge, after which ``reg_ack`` is high. A SLOT read returns the
active value until then. A QUOTA write is sent to all eight banks and takes
effect in each one at the cycle its input register captures it. Bank
addresses 0x115 + 32b to 0x11F + 32b read as zero. ISSUED and USEFUL hold
the decayed counts of section 2.8 of the specification.

4. Bank ports
=============

The bank ``crag_bank`` is a hardened partition, so its ports are specified
too. All of them are on the bank's north edge. Every functional input is
captured in a register beside its pin and every output leaves a register.
``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` go straight to their
loads. Request
payloads are broadcast to all eight banks, with one valid for each bank.
The bank ports are listed below.

==============  ====  =====  ==================================================
Port            Dir   Width  Meaning
==============  ====  =====  ==================================================
clk             in    1      Core clock
rst_n           in    1      Synchronous reset, active low, from the top
lookup_valid    in    1      Lookup request for this bank
lookup_addr     in    40     Line address to look up
lookup_tenant   in    4      Tenant of the lookup
train_valid     in    1      Training pair for this bank
train_prev      in    40     Trigger address P
train_next      in    40     Successor address C
train_tenant    in    4      Tenant of the pair
cfg_valid       in    1      Configuration command for this bank
cfg_op          in    2      0 quota write, 1 flush, 2 counter read
cfg_tenant      in    4      Tenant of a quota write or flush
cfg_addr        in    5      Counter select of a read (0 to 15 occupancy, 16 to 20 drops)
cfg_wdata       in    11     Quota value
cfg_done        out   1      Flush or reset sweep finished, for one cycle
cfg_rdata       out   16     Counter value, two cycles after the read reaches the pin
throttle        in    16     Throttle vector
cand_valid      out   1      A candidate is sent
cand_addr       out   40     Candidate line address
cand_tenant     out   4      Candidate tenant
cand_credit     in    1      One credit returned
scan_en         in    1      Scan shift enable
test_mode       in    1      Test mode
scan_in         in    8      Scan chain inputs
scan_out        out   8      Scan chain outputs
==============  ====  =====  ==================================================

The bank's budgets are one set for all eight placements: every functional
input arrives between 50 ps and 700 ps after the mean register clock, and
every output changes no earlier than the mean register clock and no later
than 150 ps after it. A counter read whose command is at the
bank pin in cycle n has its value on ``cfg_rdata`` in cycle n+2, and
``cfg_rdata`` is zero in every other cycle.

5. Resets
=========

``rst_n`` low for at least 4 cycles of ``clk`` resets the whole block. It
asserts asynchronously and releases through a two-stage synchronizer. The
block is in reset from the moment ``rst_n`` falls until the second rising
edge of ``clk`` after ``rst_n`` rises, at which the synchronized reset is
released (the third, when ``rst_n`` rises inside the setup window of an
edge). In reset every output is low except ``scan_out``, and no miss,
feedback or register request is taken. The first cycle after reset is the
cycle after that second edge, so the first transfer is taken at the third
rising edge after ``rst_n`` rises. In that cycle every port accepts a
transfer: a miss is observed (and, with every slot invalid,
counted as unmatched), feedback is counted, and a register request is
sampled and held. It starts when every bank has raised ``cfg_done`` for its
sweep, which takes 256 cycles plus the reset pipeline, so the first
request starts at most 270 cycles after release. A reset in mid-traffic
discards every queued request, candidate and count, and the SRAM contents
are made invalid by the sweep.

6. Requests that meet
=====================

The table gives the outcome wherever two requests meet on one address or
resource, or states that the order is free.

==  ==========================================================  ============================================================
#   Case                                                        Outcome
==  ==========================================================  ============================================================
1   A miss's context is valid in two slots                      The lowest-numbered slot wins
2   Lookup and training pair of one miss reach one bank         Both are queued, and the lookup issues first
3   Lookup of a set with a training pair of it still in flight  The lookup waits and then sees the pair's writes
4   Lookup queued behind an older training pair of its set      Order free: the lookup may issue before the pair
5   Two training pairs of one set                               Applied in arrival order
6   Two candidates of one hit are equal                         The later one is removed by the filter
7   Candidate equal to one written by the previous hit          Removed: the filter sees entries written one edge earlier
8   Filter tick at the edge an entry is written                 The new entry starts at age 0
9   ``cand_credit`` in the cycle a candidate is sent            Credit count = count - 1 + 1
10  Throttle change while a hit of that tenant is in flight     Order free: either value may apply to that hit
11  QUOTA write while allocations are in flight                 Allocations decided before the bank captures it use the old quota
12  ``pf`` handshake and useful ``fb`` of a tenant at once      Both counts rise
13  Count increment in the tenant's epoch evaluation cycle      The count becomes half the old value plus the increment
14  Register read of a count in the cycle it changes            Returns the value held after the edge that starts the read.
                                                                A bank counter read returns the count held after edge n+2.
                                                                A drop is counted one edge after the edge that would have
                                                                written the dropped item.
15  SLOT write while the slot's misses are in flight            Misses sampled at or before the starting edge are trained and looked up or discarded, then flushed
16  Candidate of a slot under flush lands at the top            Written invalid, discarded at the head, credit returned
17  Request of the slot already presented on ``pf`` at a flush  Held until taken, and the acknowledge waits for it
18  Feedback of a slot under flush                              Ignored
19  SLOT write that repeats another slot's context              Allowed, and case 1 applies
20  Several landing entries of one bank become invalid at once  Freed one per cycle at the head, one credit each
==  ==========================================================  ============================================================
