# Crag-TPF

Crag-TPF is the tenant-partitioned temporal prefetcher of one server
system-cache slice, in ASAP7 at 1.0 GHz. It observes one miss per cycle
from the slice's tag pipeline, learns for each of 16 tenants which line
followed which, and issues up to one prefetch per cycle back to the tag
pipeline. The top level `crag_tpf` holds the tenant map, miss history,
dispatch, accuracy throttle, landing buffers, issue queue and register
port. The hardened partition `crag_bank` is placed eight times and holds
the successor index and history rows in six SRAMs, 48 in all.

![Routed top](runs/crag_tpf_routed.png)

The routed top of run top-route-13, 1,039.716 by 173.270 um: the top's
own logic at the west end, the eight banks in one row, and the top's M6
wires over the banks' upper part.

**Status: not signed off; figures of run top-route-13 (commit e00bc4e).**
Run top-route-13 is `make signoff` in a fresh clone with an empty build
folder, and the first layout of the register stage on the register read
return (a bank counter read is acknowledged in cycle n+5). The bank is
signed off (SIGNOFF PASS, also with `--release`). The top meets setup
and hold in both modes at every corner in sign-off (+12.0 ps at SS,
+6.3 ps hold at FF) and in the project's flat timing (+4.7 ps, +6.3 ps),
with clocks, routing, lvs and levels passing. The full sign-off run with
`--record` ends SIGNOFF OPEN (26 checks pass). Three items stay open,
each in `signoff/pending` with its figure: slew at FF on 11 loads of one net
(up to 5.6 ps over 320 ps), static drop (4.80% and 6.38% against 2%) and
one DRC marker beside a clock gate. The runs are listed in
`runs/runs.csv`; this one is described in `runs/top_route_13.rst`.
Release 1.3 (commit 034bf1e) is the last release; its notes are
`doc/release_notes.rst`.

## Targets and results

Each figure names the run that made it. Figures on SRAM paths rest on
typical-only SRAM views with a corner derate and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses observed, prefetches issued per kcycle | at least 1000 each | 1000 and 1000 | bench `test=workload`, top-route-13 sign-off |
| Miss to first prefetch | at most 12 cycles | 11 cycles | bench `test=latency`, top-route-13 sign-off |
| Mutants caught, bank | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the two survivors of each draw and the top's one (issue tag bit 6) proved unobservable by `make prove-mutants`, which sign-off's own proof leaves undecided | bank sign-off `--only bench,mutants` at commit b2ce9d7 |
| Bank setup at SS and hold | 0 | +3.1 ps setup, +7.5 ps hold (FF) | bank-route-7, rebuilt equal in top-route-13, `signoff` |
| Bank static drop | 1% | 0.60% | bank-route-7, `signoff` ir |
| Bank clock tree, SS | budget 165 to 195 ps | 121.6 to 183.4 ps early to late, mean 161.5 ps, at an 80 ps transition at the clock pin (176.5 to 188.3 ps late over 10 to 160 ps) | bank-route-7, `make check-latency-bank` |
| Bank cells (planned 30,000) | ceiling 48,000 | 29,700 synthesized | bank-route-7 |
| Top setup at SS | 0 | +12.0 ps, from the port `reg_addr[6]`; the register read return into `u_regs/bank_read_q` +18.8 ps (eco-12d, without the register stage: -58.2 ps) | top-route-13, `signoff` slack |
| Top setup at TT and FF | 0 | +144.0 ps, +213.5 ps | top-route-13, `signoff` slack |
| Top hold | 0 | both modes pass at every corner, +6.3 ps at FF | top-route-13, `signoff` slack |
| Slew | 320 ps | 11 pins over at FF by up to 5.6 ps, all loads of `u_regs/net8936`; SS and TT pass | top-route-13, `signoff` electrical |
| Port registers within 50 ps, clock-pin slew | `signoff` clocks | pass, port registers within 19.2 ps of their mean | top-route-13, `signoff` clocks |
| Top static drop | 2% | 4.80% on VDD, 6.38% on VSS, at the banks | top-route-13, `signoff` ir |
| Router violations, DRC, LVS | none | 0 router violations after the repair stage; routing and lvs pass; drc finds 1 V1.S.2 marker beside a clock gate (375 of 1,872 windows) | top-route-13, `signoff` routing, drc, lvs |
| Flat setup SS / FF | 0 | +4.7 ps / +209.3 ps (eco-12d: -57.7 / +189.3) | top-route-13, `make check-flat-timing` |
| Flat hold SS / FF | 0 | +24.8 ps / +6.3 ps | top-route-13, `make check-flat-timing` |
| Flat clock skew, every flop and SRAM | 100 ps | 61.1 ps SS, 55.4 ps FF | top-route-13, `make check-flat-timing` |
| Clock insertion from `clk` | 595 ps | 585.0 ps SS, 449.8 ps FF; `make check-latency` also reads 585.0 ps SS | top-route-13, `make check-flat-timing`, `make check-latency` |
| Hold buffers | under 10% of cell area | 2.03% | top-route-13, `make check-hold` |
| SLVT share | at most 35% of cells | 25.63% | top-route-13, `make check-slvt` |
| Channels, bank utilization | at most 12 um, 53% | 9.97 to 10.02 um, 53.27% | top-route-13, `make check-partitions` |
| Scan | 68 chains | 68 chains shift; scan data changes no output and no flop or SRAM word in the functional mode | top-route-13, `make check-scan check-scan-func` |
| Outlines | frozen | 114.588 x 162.270 um, 1,039.716 x 173.270 um | both levels, `signoff` goals |

## Closed and open

Closed:
- Setup at SS: the register read return is registered on its own
  (`u_regs/bank_read_q`, acknowledge in n+5), reviewed case by case
  (design review, section 6) and laid out in top-route-13, where it has
  +18.8 ps at SS and the new short path to `reg_rdata_q` +31.0 ps of hold
  at FF. The bench resets a bank counter read in every cycle of it.
- A swap stage after the repair moves cells of the paths that the
  repair's own route leaves short to SLVT without touching a wire; in
  top-route-13 it swapped 21 cells and took `bank_read_q[8]` from
  -18.6 to +5.5 ps with the flow's margins.
- The repair stage routes the nets beside its new and resized cells as
  well, since a new neighbour can take a pin's access point (DRT-1231),
  and keeps 40 ps of setup margin at the bank inputs; every bank port
  passes in flat timing.
- `make signoff` from a clean checkout: top-route-13.
- `make check-latency` tables the bank's insertion over the transition
  at its clock pin, with no driving cell, and reads what flat timing
  reads (595.9 ps before on eco-12d's databases, with the budget's BUFx4
  delay counted twice; 575.4 ps after).

Open (each stands in `signoff/pending`):
- Slew at FF on 11 loads of `u_regs/net8936` by up to 5.6 ps: one
  BUFx24_ASAP7_75t_SL drives 90 inputs over 31 fF of wire, and the
  repair stage repairs slew by sizing alone.
- Static drop 4.80% and 6.38% against 2%, third attempt: the M9 and M8
  mesh, at the deck's widest straps, carries the banks' current from the
  120 um bump grid; a denser bump grid is a question for the slice.
- DRC: 1 V1.S.2 marker at (29.05, 157.31) um, as in every top run since
  top-route-4 (1 or 2 markers): the router's V1 at the CLK pin of an
  ICGx8DC clock gate lies 18.4 nm corner to corner from the pin's own V1,
  against 23 nm, a rule that the detailed router does not model.

At this commit the repair stage also gives a buffer or inverter that
still misses the slew limit at its largest size and flavour a twin on
half of its loads, and finds each V1 cut within 23 nm of a cell's own V1
(V1.S.2), blocks it for the stage's route and routes its net again. Both
are for the slew and drc items above and have run only in a trial of
the stage on top-route-13's routed database, not yet through sign-off.

Also open, without a failing limit: the bank clock pins spread over
21.0 ps at SS against the clock budget's aim of about 15 ps. The top's
mutant draw passes (29 of 30, control 19 of 20 in top-route-13), and
mutant 105 (a sweep step that ignores its issue count in one bank)
survives: its only effect at the ports is a one-cycle delay of
prefetches near the end of a flush, which the specification allows, so
no test or output-equivalence proof can retire it.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, SBY with
Yices, Verilator, Icarus Verilog, KLayout with its Python module in
`$PYTHON_EXE`, and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: `make ci`, in two lanes of up to four cores |
| `make signoff` | Both levels to GDS, full `signoff` runs and the project's checks |
| `make crag_bank-final`, `crag_bank-views` | Bank to GDS, and its LEF and Liberty views at SS, TT and FF |
| `make crag_tpf-route`, `crag_tpf-final` | Top through detailed route, then the route fix of the nets left with violations, the repair on the routed database, the threshold swaps after it, final report and GDS |
| `make crag_tpf-eco` | The repair on the routed top's extracted wires alone, routing only the changed nets |
| `make checks`, `checks-cases` | The project's checks on the final databases, and each failing on its bad input |
| `make prove-mutants` | Equivalence proofs of the surviving mutants |
| `make crag_tpf-long-nets`, `crag_tpf-ir-segments` | Flow reports: long wires by layer, static drop by grid segment |
| `make handoff HANDOFF_RUN=...` | Hand-off views with a manifest, each read back |
| `make doc-pins` | Pin tables of the integration notes from the final DEFs |

CI passed in 1,225 s on a clean clone of a2dade6, beside two sign-off
runs (951 s alone on db359fc).

One make at a time drives a level's flow (`CRAG_FLOW_LOCKED=1 flock
build/crag_bank.lock make crag_bank-final`).
