.. --------------------------------------------------------------
.. design_review.rst   Review findings against the plan and specification
.. --------------------------------------------------------------

======================
Crag-TPF design review
======================

1. Scope
========

The implementation plan was reviewed before design work by reviewers who
had only the requirements and the plan, and who worked concrete cases
through it. A second set of cases was raised later against the plan, and
the specification, which changed the bank floorplan, was reviewed again in
the same way. Each finding below was checked against the documents and the
documents were changed where it held. Each finding names the test or run
that covers it, or says that none has run yet. Bench runs are named by
their ``+test`` argument.

2. Findings on the plan
=======================

The findings on the plan and their disposition are listed below.

===  ========  ====================================================  ====================================================  ==================================
Id   Severity  Failing case                                          Fix                                                   Covered by
===  ========  ====================================================  ====================================================  ==================================
R1   serious   A tenant allocating an invalid way takes the only     Rows are taken under the way rule (free, same         bench run quota
               row of a set from a tenant under its quota, which     tenant, over quota). The loser's row valid bit is
               keeps a valid entry that never replays, and a later   cleared in the same index write, and a row is read
               hit could write into another tenant's row             only when owner way and tenant match (specification
                                                                     2.3, 2.5)
R2   serious   ``pf_ready`` low for 80 cycles fills every queue,     The SRAM pipeline never waits for ``cand_`` credit.   bench run backpressure
               the SRAM pipeline stalls, training stops and a flush  Candidates that would not fit are dropped before the
               can't finish, so ``reg_ack`` waits on ``pf_ready``    filter and counted. Full queues drop training pairs
                                                                     before lookups (2.7, 3.1)
R3   serious   A rewritten slot's old candidates and feedback land   The flush follows the slot's last request, banks      bench run reassign
               after the top cleared its queue and are counted for   discard the tenant's requests, the top drops the
               the new owner                                         slot's candidates and feedback until the acknowledge
                                                                     (2.10)
R4   serious   A sweep step and a training pair read the same stale  Sweep steps join the same-set interlock with          bench run quota (flush with
               set and both decrement one occupancy counter, which   training pairs (3.1)                                  training into the swept sets,
               wraps                                                                                                       occupancy read back)
R5   serious   A sweep run while the bank is held in reset leaves    Reset clears every register, the sweep runs after     four-state reset simulation (make
               its counter and the valid bits unknown, and           release as a flush of all tenants, and the first      check-reset-x) and bench run
               ``pf_valid`` goes unknown                             acknowledge waits for it (2.11)                       reset_mid
R6   serious   Bank inputs budgeted at 600 ps can't be met over 980  Inputs arrive by 700 ps and outputs leave within 150  top-route-17b: sign-off setup
               um to ``u_bank7``, and a 250 ps output budget is      ps, with minimum delays, over x12 repeaters on M6     +8.3 ps and flat setup +5.6 ps at
               spent by clock to output alone                        and M7 (6)                                            SS, both on u_bank7's read return
R7   serious   An equal-arrival tree with stock buffers gives 620    Trunk four times wide on M7 with x16 buffers every    top-route-17b, make check-flat-
               to 700 ps of insertion against 595 ps                 300 um, bank tree within 170 ps, both measured on     timing and check-latency: 583.5 ps
                                                                     the first clock-tree run                              insertion and 57.7 ps skew at SS
R8   serious   Top registers on a cell-delayed branch are 55 to 73   Top registers clocked from the first branch point     top-route-17b, make check-flat-
               ps early at FF, so hold into ``u_bank0`` fails in     through a matched return copy, bank input minimum     timing: hold +7.0 ps at FF, skew
               flat timing                                           delay, hold padding only on near-bank branches (6)    57.0 ps
R9   minor     Bank counters could not be read                       Counter read over ``cfg_`` with a fixed latency       bench run registers (every counter
                                                                     (interface 2.4)                                       of all eight banks)
R10  minor     The select wire to the history SRAMs is about 100     Figure corrected, no early SRAM clocking              placed timing of the bank (runs
               um, not 50                                                                                                  bank-place-5 and 6)
===  ========  ====================================================  ====================================================  ==================================

3. Later cases against the plan
===============================

These cases were raised after the first review. Each held for the plan.

===  ========  ====================================================  ====================================================  ==================================
Id   Severity  Failing case                                          Fix                                                   Covered by
===  ========  ====================================================  ====================================================  ==================================
C1   serious   With ``pf_ready`` low, candidates of a rewritten      Before the acknowledge every landing-buffer, issue-   bench run reassign (pf_ready low,
               slot wait in the issue queue, landing buffers and     queue and bank output-queue entry of the slot is      one request of the slot held on
               bank output queues and are issued for the new         removed, candidates of the slot in flight are         pf)
               context after the acknowledge                         dropped, and a request already on ``pf`` is held and
                                                                     the acknowledge waits for it (2.10)
C2   serious   A small loop whose lines are evicted again never      Filter entries expire between 769 and 1024 cycles     bench run expiry
               gets another prefetch, because the filter never       after they are written, by a tick counter
               forgets an address that it keeps dropping             independent of traffic (2.6)
C3   serious   Rotating the history SRAMs by 90 degrees is not       SRAMs only in R0, R180, MX or MY. The bank's six      floorplan check (make check-
               allowed in a FinFET process, and turns their M4       SRAMs stand in four upright columns on the south      floorplan) and its rotated case
               supply pins parallel to the M5 straps                 edge, and the outlines are derived again before RTL
                                                                     freeze (5.2, 5.3)
C4   serious   A context held in two slots has no defined tenant,    The lowest-numbered matching slot wins, through a     bench run expiry (one context in
               and a one-hot encoder ORs the two slot numbers into   priority encoder (2.1)                                two slots)
               a third
===  ========  ====================================================  ====================================================  ==================================


4. Review of the specification
==============================

The specification, which moved the bank's SRAMs into upright columns, was
reviewed by a reviewer who had only the requirements and the specification.
The findings are listed below. The reviewer found the outlines, pin counts,
slot schedule, latency, credit loop, filter lifetime and clock insertion
consistent.

===  ========  ====================================================  ====================================================  ==================================
Id   Severity  Failing case                                          Fix                                                   Covered by
===  ========  ====================================================  ====================================================  ==================================
S1   serious   Several landing entries of one bank freed in one      Landing-buffer entries leave only from the head, so   bench runs reassign and
               cycle (a flush invalidating three while one moves)    at most one is freed per cycle and one credit pulse   backpressure
               owe four credits, but ``cand_credit`` returns one a   per cycle returns each credit after its storage is
               cycle, so a design that pulses once loses credits     free (specification 2.7)
               and the bank stops sending after two flushes
S2   serious   A SLOT write as the first request after reset sends   The register port starts no request until every bank  bench runs reset_mid and
               its flush into a bank still sweeping, and a           has finished its sweep, at most one flush is          reset_random (register write in
               ``cfg_done`` pulse is then counted for the wrong      outstanding, and a bank raises ``cfg_done`` exactly   the first cycle after reset)
               command, acknowledging a later write early            once per command and once per reset (2.10, 2.11)
S3   serious   The training history read at t+1 decides the index    The path is listed with edge 5 and timed. Confidence  placed timing of the bank; the
               write at t+2, an SRAM-to-SRAM path as long as edge 5  0 now limits a hit's replay to the newest successor   path misses by 29 ps before repair
               with no budget, and confidence had no effect          (2.4, 3.1)                                            with the corner-scaled SRAM derate
S4   serious   A 10% derate on typical-only SRAM views understates   SRAM cells derated late by 1.52 at SS and early by    bank SDC, placed timing
               them at SS, where the library's flops are 1.52 times  0.71 at FF, 10% the other way (4)
               slower than typical, and points the wrong way for
               hold at FF
S5   minor     Set index bits 7:0 ^ 15:8 follow the parity of the    Set index is address bits 10:3 ^ 18:11 and the tag    none beyond the model, which
               bank hash, so each bank reaches only 128 of its 256   keeps bits 39:11 and 2:0 (2.3)                        shares the set function; the fix
               sets within a 64K-line region                                                                               is by construction
S6   minor     A held lookup could let a training pair of its own    A training pair may pass a held lookup only when      bench run evict (a lookup one
               set issue first, evicting the trigger that the        their sets differ (3.1)                               cycle behind a training pair of
               lookup was to hit                                                                                           its set)
S7   minor     Flush edges were open: a miss at the write's edge,    Every step of the flush is defined by edge, and the   bench run reassign
               entries moving between landing buffer and issue       acknowledge waits for no valid request of the slot
               queue, filter writes at the invalidation edge, and    anywhere at the top (2.10)
               the acknowledge edge
S8   minor     The order of the output-queue room check and the      Filter compare first, then room, successor0 first,    bench run backpressure
               filter changed which candidate was kept and which     with the room formula stated (2.6, 2.7)
               counter rose
S9   minor     Allocation inputs were not tied to a cycle, invalid   Counters as they stand after the read edge, lowest    bench runs quota and evict
               ways were chosen by a stale age, and a rowless hit's  invalid way first, sweeps write zero words, every
               age write was unclear                                 training hit writes ages (2.5)
S10  minor     The repeat rule compared with history entries that    The compare needs a valid A or B (2.2)                bench run history (line 0 first
               were not valid, so a first miss to line 0 was never                                                         after reset, old A or B after a
               recorded                                                                                                    slot write and after reset)
S11  minor     The clock trunk was put on M7, which is vertical in   Trunk on M6, drops on M7 (6)                          top-route-17b (final DEF: trunk on
               ASAP7, while the trunk runs east-west                                                                       M6, drops on M7)
S12  minor     Feedback for a line of the old context, reported      Stated as a limit, because the tag pipeline carries   none, stated limit
               after the acknowledge, is counted for the new         no generation bit (2.10)
               context
S13  minor     Register rules could not be checked: bank-range read  Bank range always acknowledges in n+4 (n+5 since      bench run registers
               latency, a STATUS bit that always read 1, threshold   section 6), STATUS removed, threshold used as
               above 16, epoch start, read timing of changing        written, epoch counter loaded at reset release,
               counts                                                read value defined (interface 2.4, 3, 6)
S14  minor     Registering ``scan_en`` at the bank pin would shift   Only functional inputs are registered at the pin      scan shift simulation (make check-
               once more after shift mode ends                       (interface 4)                                         scan-bank)
S15  minor     Bank outputs and top ports had no minimum delays, so  Bank outputs change no earlier than the mean          top-route-17b: flat hold +7.0 ps
               hold at the boundary had no budget                    register clock, top port minimum delays are 0 ps      at FF, sign-off output hold
                                                                     (interface 4)                                         +52.9 ps at FF
===  ========  ====================================================  ====================================================  ==================================

5. Review of the clock distribution change
==========================================

The clock budget and the trees of the specification (section Clock) were
reviewed in the same way before the first run that used them, from the
requirements, the specification and the routed figures of run
top-route-5. The findings and their disposition are listed below.

===  ========  ====================================================  ====================================================  ==================================
Id   Severity  Failing case                                          Fix                                                   Covered by
===  ========  ====================================================  ====================================================  ==================================
C1   serious   The budget's stage rows did not add up for the top:   Rows restated as arrivals from the pin, with the      top-route-17b, make check-latency
               port, return copy and tree gave 455 to 510 ps         return copy and tap fed from the west half (6.1)
               against a row of 500 to 560 ps, from the earlier
               tap at the branch point
C2   serious   The routed H-tree of top-route-5 was 44 to 75 ps      The kit's extraction rules hold one width a layer,    top-route-17b, make check-latency
               slower than the estimate, so the bank registers       so the wide wires extract at minimum-width
               reached about 521 to 584 ps by projection             resistance. The estimate now uses the extracted RC
                                                                     and the budget the routed H-tree (6.1, 6.2)
C3   serious   The bank pins of top-route-5 were 33.5 ps apart,      Pin spread kept in the budget at 15 ps. The routed    top-route-17b, make check-pin-spread
               the east half late, and a tap on the west half puts   coupling beside the tree's M6 wires (top-route-14,
               the top's registers ahead of banks 4 to 7             21.0 ps) is balanced after routing by the flavour
                                                                     of the quarter and half buffers (6.2); the check
                                                                     judges the spread at SS and FF
C4   serious   Paths from banks 4 to 7 into the top lose setup when  Both directions of the bank wires are reported per    top-route-17b, make check-flat-timing
               the top's registers move from 47 ps after u_bank7's   bank copy (PORTS table of the flat run); the long
               mean to its mean: cand_addr -56.6 ps, cfg_rdata       wires' layers are fixed at their cause (global
               -242 ps on top-route-5                                route's M6 capacity in the strip above the banks)
C5   minor     The bank output minimum rests on the top capturing    The allowed offset is the budget's window (6.1) and   top-route-17b, make check-flat-timing
               at most 30 ps after a bank's mean, and the budget     hold repair at the capture side (6.6)
               allowed 45 ps
C6   minor     The clock pin's driver was stated as at most a BUFx8  At least a BUFx8 at the pin, with the transition it   integration notes, section Clock;
               in the integration notes and at least a BUFx8         gives at SS (integration notes and the top's hand-    hand-off SDCs of top-route-17b
               elsewhere, and no transition was stated               off SDCs)
C7   minor     The top's clock gates drive 16 to 80 registers, so    Gates with more than 44 registers are split into      top-route-8, clock report
               the gate delay alone spread 24 ps at SS               copies with the same enables (6.4)
C8   minor     The SRAM clock pins were under the limits in the      The flat check judges them by both limits             make check-flat-timing
               specification but not in the flat check
C9   minor     The port net was given as 5 ps in one place and       One figure, from the tree stage                       top-route-8, clock report
               35 ps in another
===  ========  ====================================================  ====================================================  ==================================

6. Review of the register read return stage
============================================

Run eco-12d missed setup at SS on the register read return from banks 5
to 7 (-58.2 ps): one cycle from a bank's read register over up to 970 um
and the eight-way OR with the merge of the top's own read data. The OR is
now registered on its own, with a synchronous reset, and the read data
register takes it one cycle later, so a bank counter read is acknowledged
in cycle n+5 (Crag-TPF interface specification, section Register port).
The change was reviewed before any layout of it, case by case: a read
alone, reads at the earliest following edge in both orders, a minimum
reset at every phase of a bank read and the first request after reset,
unmapped bank addresses, flushes and QUOTA writes around a read, and scan.
Every case holds. The bench passes with it (every test of the sign-off
bench, and the register rules with an acknowledge after 5 cycles in the
bank range), as does the four-state reset check. The findings are listed
below.

===  ========  ====================================================  ====================================================  ==================================
Id   Severity  Failing case                                          Fix                                                   Covered by
===  ========  ====================================================  ====================================================  ==================================
R1   minor     The row for the bank range in section 4 still gave    Row S13 gives both figures                            this table
               an acknowledge in n+4
R2   minor     The bench's minimum reset in the middle of a bank     reset_mid now also resets a counter read of banks 0   bench run reset_mid (k = 0 to 6 in
               counter read starts it at one phase (k = 3); the      and 7 in each cycle from n to n+6 and checks the      banks 0 and 7); seen to fail at
               new phases k = 4 and 5 are reached only by chance     fresh read after it                                   k = 4 and 5 on a copy of the RTL
                                                                                                                           whose reg_rdata is not masked in
                                                                                                                           reset
R3   minor     The synchronous reset of the new register puts an     Kept, since reset clears every register; the next     top-route-13: +18.8 ps at SS into
               AND on the late path, about 20 to 30 ps, against an   top run from synthesis shows the margin; without      bank_read_q (OA21 of 42 ps before
               estimated margin of +15 to +35 ps                     the reset the register is zero from r+3, before       the swap stage took it to SLVT)
                                                                     release at r+5
R4   minor     A new short path from the registered read data to     Hold at FF between the two clock taps is judged by    top-route-13: +31.0 ps of hold at
               the read data register crosses the top's two clock    sign-off and flat timing                              FF into reg_rdata_q; sign-off and
               taps                                                                                                        flat hold pass at every corner
===  ========  ====================================================  ====================================================  ==================================
