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

The routed top of runs eco-13a and top-route-14, 1,039.716 by 173.270 um:
the top's own logic at the west end, the eight banks in one row, and the
top's M6 wires over the banks' upper part.

**Status: release 1.5 (commit f57ac66), not signed off.** Run
top-route-14 is `make signoff` in a fresh clone with an empty build
folder at one commit (381abae, taking 07105d4 before its sign-off step,
which changes only the pending text and the integration notes): both
levels from synthesis through the route fix, the repair stage (slew
twins and V1 corner repair), the swap and final stages, sign-off and the
project's checks, with the thread counts pinned. Its layout equals that
of run eco-13a, which release 1.4 assembled from a later commit's repair
stage on top-route-13's routed database: the final netlists are equal
and the GDS files have the same geometry at both levels. The bank is
signed off (SIGNOFF PASS). The top's sign-off ends SIGNOFF OPEN: 29
checks pass, and only the static drop (ir) is open, in
`signoff/pending`. Setup and hold pass in both modes at every corner
(+12.0 ps at SS, +6.3 ps hold at FF), in sign-off and in the project's
flat timing. The static drop, 4.80% and 6.38% against 2%, cannot reach
the top's share on the assumed bump grid (below). The runs are listed in
`runs/runs.csv` and described in `runs/top_route_14.rst` and
`runs/top_route_13.rst`; the release notes are `doc/release_notes.rst`.

## Targets and results

Each figure names the run that made it. Figures on SRAM paths rest on
typical-only SRAM views with a corner derate and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses observed, prefetches issued per kcycle | at least 1000 each | 1000 and 1000 | bench `test=workload`, top-route-14 sign-off |
| Miss to first prefetch | at most 12 cycles | 11 cycles | bench `test=latency`, top-route-14 sign-off |
| Mutants caught, bank | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the two survivors of each draw and the top's one (issue tag bit 6) proved unobservable by `make prove-mutants`, which sign-off's own proof leaves undecided | bank sign-off `--only bench,mutants` at commit b2ce9d7 |
| Bank setup at SS and hold | 0 | +3.1 ps setup, +7.5 ps hold (FF) | bank-route-7, rebuilt equal in top-route-13 and top-route-14, `signoff` |
| Bank static drop | 1% | 0.60% | bank-route-7, `signoff` ir |
| Bank clock tree, SS | budget 165 to 195 ps | 121.6 to 183.4 ps early to late, mean 161.5 ps, at an 80 ps transition at the clock pin (176.5 to 188.3 ps late over 10 to 160 ps) | bank-route-7, `make check-latency-bank` |
| Bank cells (planned 30,000) | ceiling 48,000 | 29,700 synthesized | bank-route-7 |
| Top setup at SS | 0 | +12.0 ps, from the port `reg_addr[6]`; the register read return into `u_regs/bank_read_q` +18.7 ps in a top session with the bank views on eco-13a's equal layout (eco-12d, without the register stage: -58.2 ps) | top-route-14, `signoff` slack |
| Top setup at TT and FF | 0 | +144.5 ps, +213.1 ps | top-route-14, `signoff` slack |
| Top hold | 0 | both modes pass at every corner, +6.3 ps at FF | top-route-14, `signoff` slack |
| Slew | 320 ps | pass, worst 290.6 ps at SS and 269.8 ps at FF (top-route-13: 11 pins over at FF by up to 5.6 ps) | top-route-14, `signoff` electrical |
| Port registers within 50 ps, clock-pin slew | `signoff` clocks | pass, port registers within 19.2 ps of their mean | top-route-14, `signoff` clocks |
| Top static drop | 2% | 4.80% on VDD, 6.38% on VSS, at the banks | top-route-14, `signoff` ir |
| Router violations, DRC, LVS | none | 0 router violations after the repair stage; routing, drc (375 of 1,872 windows) and lvs pass, and two more draws of 375 windows (`--seed 1` and `2`, on eco-13a's GDS of equal geometry) pass drc; the repair stage's own listing finds no V1 corner cut on the whole die (top-route-13: 1 V1.S.2 marker) | top-route-14, `signoff` routing, drc, lvs |
| Flat setup SS / FF | 0 | +4.7 ps / +209.3 ps (eco-12d: -57.7 / +189.3) | top-route-14, `make check-flat-timing` |
| Flat hold SS / FF | 0 | +25.3 ps / +6.3 ps | top-route-14, `make check-flat-timing` |
| Flat clock skew, every flop and SRAM | 100 ps | 61.1 ps SS, 55.4 ps FF | top-route-14, `make check-flat-timing` |
| Clock insertion from `clk` | 595 ps | 585.0 ps SS, 449.8 ps FF; `make check-latency` also reads 585.0 ps SS | top-route-14, `make check-flat-timing`, `make check-latency` |
| Hold buffers | under 10% of cell area | 2.03% | top-route-14, `make check-hold` |
| SLVT share | at most 35% of cells | 25.63% | top-route-14, `make check-slvt` |
| Channels, bank utilization | at most 12 um, 53% | 9.97 to 10.02 um, 53.27% | top-route-14, `make check-partitions` |
| Scan | 68 chains | 68 chains shift; scan data changes no output and no flop or SRAM word in the functional mode | top-route-14, `make check-scan check-scan-func` |
| Outlines | frozen | 114.588 x 162.270 um, 1,039.716 x 173.270 um | both levels, `signoff` goals |

## Closed and open

Closed:
- Setup at SS: the register read return is registered on its own
  (`u_regs/bank_read_q`, acknowledge in n+5), reviewed case by case
  (design review, section 6) and laid out in top-route-13; in eco-13a it
  has +18.7 ps at SS, and the new short path to `reg_rdata_q` +31.0 ps of
  hold at FF. The bench resets a bank counter read in every cycle of it.
- Slew: a buffer or inverter that still misses the slew limit at its
  largest size and flavour gets a twin on half of its loads in the repair
  stage (eco-13a and top-route-14: `u_regs/net8936` and `u_map/net9761`).
- DRC: the repair stage lists every router V1 cut within 23 nm, corner to
  corner, of a cell's own V1 (V1.S.2, which the technology LEF leaves
  out), blocks it for its route, routes the net again and stops if one
  is left. The listing finds exactly the sign-off markers of eco-12d and
  top-route-13, and none after the stage.
- A swap stage after the repair moves cells of the paths that the
  repair's own route leaves short to SLVT without touching a wire
  (eco-13a and top-route-14: 17 cells, -21.3 to +5.0 ps with the flow's
  margins).
- The repair stage routes the nets beside its new and resized cells as
  well, since a new neighbour can take a pin's access point (DRT-1231),
  and keeps 40 ps of setup margin at the bank inputs; every bank port
  passes in flat timing.
- `make signoff` from a clean checkout at one commit (top-route-14)
  builds both levels from synthesis through every stage and reproduces
  eco-13a's layout exactly; `make handoff HANDOFF_RUN=top-route-14`
  wrote every view from its final databases and read each one back.
- `make check-latency` tables the bank's insertion over the transition
  at its clock pin, with no driving cell, and reads what flat timing
  reads.

Open (in `signoff/pending`):
- Static drop 4.80% and 6.38% against 2%, after three attempts. Sign-off
  feeds each bank's 70.6 mA at the mid-line of its M5 straps, 60 um from
  both rows of the assumed 120 um bump grid. The vertical metal on that
  path, M9 (a third of the layer for each rail, at the deck's widest
  straps) and the bank's own M5 straps, alone drops 2.4%, so the 2% share
  needs more vertical supply metal (M7, which carries the top's long
  wires) or bumps nearer the banks' mid-line, a question for the slice
  (run record top-route-14, section 4).

Also open, without a failing limit: the bank clock pins spread over
21.0 ps at SS against the clock budget's aim of about 15 ps. The cause
is the coupling of the tree's M6 wires to the bus wires beside them
after detailed routing. A spacing rule of 0.128 um on every tree net
(trial tree-14) pushed parts of the tree onto M4 and M5 and spread the
pins over 37.8 ps, so it was dropped (run record top-route-14,
section 3). The top's mutant draw passes (29 of 30, control 19 of 20),
and mutant 105 (a sweep step that ignores its issue count in one bank)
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

CI passed in 1,032 s on a clean clone of f57ac66.

One make at a time drives a level's flow (`CRAG_FLOW_LOCKED=1 flock
build/crag_bank.lock make crag_bank-final`).
