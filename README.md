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

The routed top of run top-route-14, 1,039.716 by 173.270 um: the top's
own logic at the west end, the eight banks in one row, and the top's M6
wires over the banks' upper part. Run eco-15 changes only the repair
stage's cells and nets on it.

**Constraints changed since release 1.6, layout not yet rebuilt.** The
bank constraints now derate the SRAM setup and hold checks as well as the
SRAM delays (100 and 75 ps at SS, 55 ps at TT and FF, where the typical
50 ps was used before), and `make check-sram-derate` judges them in CI.
The bank's tree leaves now drive at most 30 registers and its hold margin
is 18 ps, after run bank-route-8, the first bank built with the new
checks, failed sign-off's clock-pin slew (62.8 ps at TT on one leaf,
against 60 ps) and read 3.8 ps of hold at FF. Every layout figure below
is release 1.6's, timed with the old SRAM checks, and does not hold for
the new constraints until both levels are built and signed off again.

**Status: release 1.6 (commit cbf0d20), not signed off.** Run
eco-15 is `make signoff` at commit ac24936 in the clone and build folder
of run top-route-14, the clean build of release 1.5 (top-route-14 is
`make signoff` in a fresh clone with an empty build folder at 381abae).
The clone took commit 6ed6360, which adds a check and its bad-input case,
while the repair stage ran. Only the stages whose inputs changed ran
again: the repair stage on top-route-14's routed database, now with the
balance of the bank clock pins, the swap and final stages, both sign-off
runs and the project's checks. Run top-route-15 then repeated it as
`make signoff` in a fresh clone with an empty build folder at commit
6ed6360, both levels from synthesis: its final netlists equal eco-15's
and its GDS files have the same geometry at both levels, and its
sign-off and checks read the same figures. The bank is signed off
(SIGNOFF PASS).
The top's sign-off ends SIGNOFF OPEN: 29 checks pass, and only the
static drop (ir) is open, in `signoff/pending`. Setup and hold pass in
both modes at every corner (+11.1 ps at SS, +6.3 ps hold at FF), in
sign-off and in the project's flat timing, and the bank clock pins lie
within 5.0 ps at SS and 13.9 ps at FF. The static drop, 4.80% and 6.38%
against 2%, cannot reach the top's share on the assumed bump grid
(below). The runs are listed in `runs/runs.csv` and described in
`runs/top_route_15.rst` and `runs/top_route_14.rst`; the release notes
are `doc/release_notes.rst`.

## Targets and results

Each figure names the run that made it. Figures on SRAM paths rest on
typical-only SRAM views with a corner derate and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses observed, prefetches issued per kcycle | at least 1000 each | 1000 and 1000 | bench `test=workload`, eco-15 sign-off |
| Miss to first prefetch | at most 12 cycles | 11 cycles | bench `test=latency`, eco-15 sign-off |
| Mutants caught, bank | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the two survivors of each draw and the top's one (issue tag bit 6) proved unobservable by `make prove-mutants`, which sign-off's own proof leaves undecided | bank sign-off `--only bench,mutants` at commit b2ce9d7 |
| Bank setup at SS and hold | 0 | +3.1 ps setup, +7.5 ps hold (FF) | bank-route-7, rebuilt equal in top-route-13 and top-route-14 (signed off again in eco-15), `signoff` |
| Bank static drop | 1% | 0.60% | bank-route-7, `signoff` ir |
| Bank clock tree, SS | budget 165 to 195 ps | 121.6 to 183.4 ps early to late, mean 161.5 ps, at an 80 ps transition at the clock pin (176.5 to 188.3 ps late over 10 to 160 ps) | bank-route-7, `make check-latency-bank` |
| Bank cells (planned 30,000) | ceiling 48,000 | 29,700 synthesized | bank-route-7 |
| Top setup at SS | 0 | +11.1 ps, from the port `reg_addr[6]` (top-route-14: +12.0 ps) | eco-15, `signoff` slack |
| Top setup at TT and FF | 0 | +143.9 ps, +212.7 ps | eco-15, `signoff` slack |
| Top hold | 0 | both modes pass at every corner, +6.3 ps at FF | eco-15, `signoff` slack |
| Slew | 320 ps | pass, worst 290.6 ps at SS and 269.8 ps at FF | eco-15, `signoff` electrical |
| Port registers within 50 ps, clock-pin slew | `signoff` clocks | pass, port registers within 19.2 ps of their mean (514.0 ps at SS) | eco-15, `signoff` clocks |
| Top static drop | 2% | 4.80% on VDD, 6.38% on VSS, at the banks | eco-15, `signoff` ir |
| Router violations, DRC, LVS | none | 0 router violations after the repair stage; routing, drc (375 of 1,872 windows) and lvs pass, and a second draw of 375 windows (`--seed 1`) passes drc; the repair stage's own listing finds no V1 corner cut on the whole die | eco-15, `signoff` routing, drc, lvs |
| Flat setup SS / FF | 0 | +6.3 ps / +209.0 ps | eco-15, `make check-flat-timing` |
| Flat hold SS / FF | 0 | +25.3 ps / +6.3 ps | eco-15, `make check-flat-timing` |
| Flat clock skew, every flop and SRAM | 100 ps | 51.9 ps SS, 53.1 ps FF (top-route-14: 61.1, 55.4) | eco-15, `make check-flat-timing` |
| Clock insertion from `clk` | 595 ps | 585.2 ps SS, 450.0 ps FF; `make check-latency` reads 585.3 ps SS | eco-15, `make check-flat-timing`, `make check-latency` |
| Bank clock pins within | 15 ps | 5.0 ps SS (396.4 to 401.4 ps), 13.9 ps FF (top-route-14: 21.0, 19.3) | eco-15, `make check-pin-spread` |
| Hold buffers | under 10% of cell area | 2.03% | eco-15, `make check-hold` |
| SLVT share | at most 35% of cells | 25.63% | eco-15, `make check-slvt` |
| Channels, bank utilization | at most 12 um, 53% | 9.97 to 10.02 um, 53.27% | eco-15, `make check-partitions` |
| Scan | 68 chains | 68 chains shift; scan data changes no output and no flop or SRAM word in the functional mode | eco-15, `make check-scan check-scan-func` |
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
  stage (eco-13a, top-route-14 and eco-15: `u_regs/net8936` and
  `u_map/net9761`).
- DRC: the repair stage lists every router V1 cut within 23 nm, corner to
  corner, of a cell's own V1 (V1.S.2, which the technology LEF leaves
  out), blocks it for its route, routes the net again and stops if one
  is left. The listing finds exactly the sign-off markers of eco-12d and
  top-route-13, and none after the stage.
- A swap stage after the repair moves cells of the paths that the
  repair's own route leaves short to SLVT without touching a wire
  (eco-15: 5 cells, -15.1 to +5.2 ps with the flow's margins).
- The repair stage routes the nets beside its new and resized cells as
  well, since a new neighbour can take a pin's access point (DRT-1231),
  and keeps 40 ps of setup margin at the bank inputs; every bank port
  passes in flat timing.
- `make signoff` from a clean checkout at one commit (top-route-15, at
  6ed6360) builds both levels from synthesis through every stage and
  reproduces eco-15's layout exactly; `make handoff HANDOFF_RUN=eco-15`
  wrote every view from eco-15's final databases and read each one back.
- `make check-latency` tables the bank's insertion over the transition
  at its clock pin, with no driving cell, and reads what flat timing
  reads.
- Bank clock pins: the route's coupling beside the tree's M6 wires left
  them 21.0 ps apart at SS in top-route-14. The repair stage now times
  every choice of SLVT, LVT and RVT for the H-tree's quarter and half
  buffers (one layout for the three, so no wire changes) and keeps the
  smallest spread that makes neither the latest pin nor the top's tap
  later than allowed (`flow/crag_tpf/clock_balance.tcl`). In eco-15 two
  buffers became LVT, and the pins lie within 5.0 ps at SS and 13.9 ps
  at FF. `make check-pin-spread` judges the spread at SS and FF against
  15 ps on sign-off's SPEFs (it fails on top-route-14 at 21.0 and
  19.3 ps), and `make check-pin-spread-case` shows it failing with one
  quarter buffer as a BUFx2 (run record eco-15).

Open (in `signoff/pending`):
- Static drop 4.80% and 6.38% against 2%, after three attempts. Sign-off
  feeds each bank's 70.6 mA at the mid-line of its M5 straps, 60 um from
  both rows of the assumed 120 um bump grid. The vertical metal on that
  path, M9 (a third of the layer for each rail, at the deck's widest
  straps) and the bank's own M5 straps, alone drops 2.4%. M7 straps over
  the banks, in a what-if on the routed top with sign-off's ir check,
  gave 4.21% and 5.74% at a quarter of the layer's tracks, and about
  2.1% and 3.1% would remain with unlimited vertical metal. The 2% share
  therefore needs a change to the bump grid, a question for the slice
  (run record eco-15, section 4).

Also open, without a failing limit: the bank clock pins' FF spread of
13.9 ps is close to the 15 ps, and the balance moves in steps of about
9 ps at SS and 3 ps at FF, so it can do little more at FF. Not run
on eco-15: `signoff run --release` (it would fail on ir alone) and more
drc draws beyond `--seed 1`. The top's mutant draw passes (29 of 30, control 19 of 20),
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

CI passed in 1,181 s on a clean clone of d6f27d8 (the constraints, checks and documents of this state, before this README).

One make at a time drives a level's flow (`CRAG_FLOW_LOCKED=1 flock
build/crag_bank.lock make crag_bank-final`).
